// ============================================================================
// scan_shift_tb.sv : scan shift through every chain of a netlist
// ============================================================================

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import scan_shift_level_pkg::*;

  // ==========================================================================
  // Shift length
  // ==========================================================================

  // Delays up to MAX_DELAY are searched, and each is judged on at least
  // WINDOW bits, so a chain far over its limit is still measured.
  localparam int      MAX_DELAY = 1024;
  localparam int      WINDOW    = 256;
  localparam int      CYCLES    = MAX_DELAY + WINDOW;
  localparam realtime PERIOD    = 10ns;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic              clk       = 1'b0;
  logic              cfg_clk   = 1'b0;
  logic              rst_n     = 1'b1;
  logic              cfg_rst_n = 1'b1;
  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;

  scan_shift_dut u_dut (.*);

  // Both clocks at 100 MHz and in phase
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) cfg_clk = ~cfg_clk;

  // ==========================================================================
  // Patterns
  // ==========================================================================

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0]       state [CHAINS];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // 0 for no match, 1 for the pattern, 2 for its complement
  function automatic int match(int chain, int source, int delay);
    logic flip;

    flip = seen[delay][chain] ^ sent[0][source];
    if ($isunknown(flip)) return 0;
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle - delay][source] ^ flip)) return 0;
    end
    return flip ? 2 : 1;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each cycle drives scan_in 1 ns after the falling edge and samples
  // scan_out 1 ns before the rising edge, so a chain of N flops shows a bit
  // N samples after it was driven.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      if (state[chain] == '0) state[chain] = 32'h1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1ns;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = xorshift(state[chain]);
        scan_in[chain] = state[chain][0];
      end
      sent[cycle] = scan_in;
      #3ns;
      seen[cycle] = scan_out;
      #6ns;
    end

    report();
    $display("SCAN_SHIFT DONE %s %0d chains %0d cycles", LEVEL, CHAINS, CYCLES);
    $finish;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  // One line a chain: index, flops, inverted, note. A chain without its own
  // pattern is looked up against every other scan input.
  task automatic report();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      int unknown;
      int ones;
      int delay;
      int source;

      found = 0;
      for (delay = 0; delay <= MAX_DELAY; delay++) begin
        found = match(chain, chain, delay);
        if (found != 0) break;
      end
      if (found != 0) begin
        $display("SCAN %0d %0d %0d pattern", chain, delay, found - 1);
        continue;
      end

      unknown = 0;
      ones = 0;
      for (int cycle = CYCLES - WINDOW; cycle < CYCLES; cycle++) begin
        if ($isunknown(seen[cycle][chain])) unknown++;
        else if (seen[cycle][chain]) ones++;
      end
      if (unknown != 0) begin
        $display("SCAN %0d - - unknown (X) in %0d of the last %0d bits", chain, unknown, WINDOW);
        continue;
      end
      if (ones == 0 || ones == WINDOW) begin
        $display("SCAN %0d - - stuck at %0d", chain, ones == 0 ? 0 : 1);
        continue;
      end

      for (source = 0; source < CHAINS; source++) begin
        if (source == chain) continue;
        for (delay = 0; delay <= MAX_DELAY; delay++) begin
          found = match(chain, source, delay);
          if (found != 0) break;
        end
        if (found != 0) break;
      end
      if (found != 0) begin
        $display("SCAN %0d - - carries scan_in[%0d] after %0d flops", chain, source, delay);
      end else begin
        $display("SCAN %0d - - pattern not seen within %0d flops", chain, MAX_DELAY);
      end
    end
  endtask

endmodule
