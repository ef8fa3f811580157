// ============================================================================
// reset_split_tb.sv : core reset at an acknowledge edge, register port split
// ============================================================================

`timescale 1ns/1ps

// cwr with its traffic ports idle and the register port reading ID
module reset_split_dut
  import cwr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata
);

  logic [SCAN_CHAINS-1:0] scan_out;

  cwr u_cwr (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .s0_axis_tdata  ('0),
    .s0_axis_tvalid (1'b0),
    .s0_axis_tlast  (1'b0),
    .s0_axis_tuser  ('0),
    .s0_axis_tready (),
    .s1_axis_tdata  ('0),
    .s1_axis_tvalid (1'b0),
    .s1_axis_tlast  (1'b0),
    .s1_axis_tuser  ('0),
    .s1_axis_tready (),
    .s2_axis_tdata  ('0),
    .s2_axis_tvalid (1'b0),
    .s2_axis_tlast  (1'b0),
    .s2_axis_tuser  ('0),
    .s2_axis_tready (),
    .s3_axis_tdata  ('0),
    .s3_axis_tvalid (1'b0),
    .s3_axis_tlast  (1'b0),
    .s3_axis_tuser  ('0),
    .s3_axis_tready (),
    .cw0_data       (),
    .cw0_valid      (),
    .cw0_sg         (),
    .cw0_sop        (),
    .cw0_eop        (),
    .cw0_ready      (1'b1),
    .cw1_data       (),
    .cw1_valid      (),
    .cw1_sg         (),
    .cw1_sop        (),
    .cw1_eop        (),
    .cw1_ready      (1'b1),
    .cw2_data       (),
    .cw2_valid      (),
    .cw2_sg         (),
    .cw2_sop        (),
    .cw2_eop        (),
    .cw2_ready      (1'b1),
    .cw3_data       (),
    .cw3_valid      (),
    .cw3_sg         (),
    .cw3_sop        (),
    .cw3_eop        (),
    .cw3_ready      (1'b1),
    .cw4_data       (),
    .cw4_valid      (),
    .cw4_sg         (),
    .cw4_sop        (),
    .cw4_eop        (),
    .cw4_ready      (1'b1),
    .cw5_data       (),
    .cw5_valid      (),
    .cw5_sg         (),
    .cw5_sop        (),
    .cw5_eop        (),
    .cw5_ready      (1'b1),
    .sym_strobe     (1'b0),
    .cfg_req        (cfg_req),
    .cfg_we         (1'b0),
    .cfg_addr       (12'h000),
    .cfg_wdata      ('0),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

endmodule

// Two copies run the same read of ID. rst_n falls just before the register
// clock edge at which cfg_ack would rise in the early copy, and just after it
// in the late one, so each register of the port takes the edge as if it had
// seen the fall or not. The late copy then takes the early copy's value of a
// chosen set of registers, which is the state that flip-flops splitting on an
// asynchronous fall leave, and every set is tried. Each copy must acknowledge
// the read once after the core leaves reset.
module reset_split_tb;

  import cwr_pkg::*;

  localparam int      REGISTERS       = 5;
  localparam int      SETS            = 1 << REGISTERS;
  localparam int      RESET_CYCLES    = 40;
  localparam int      EDGE_TIMEOUT    = 50;
  localparam int      ACK_TIMEOUT     = 200;
  localparam int      REPORTED_ERRORS = 20;
  localparam realtime CFG_HALF_CYCLE  = 5.0;
  localparam realtime SKEW            = 0.001;
  localparam realtime DRIVE_DELAY     = 1.0;

  localparam string REGISTER_NAMES [REGISTERS] = '{
    "cfg_enable", "state", "request_level", "ack_pulse", "cfg_rdata"
  };

  // --------------------------------------------------------------------------
  // Clocks and copies
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #0.48828125 clk = ~clk;
  always #(CFG_HALF_CYCLE) cfg_clk = ~cfg_clk;

  logic        early_rst_n = 1'b1;
  logic        late_rst_n  = 1'b1;
  logic        cfg_rst_n   = 1'b1;
  logic        early_req   = 1'b0;
  logic        late_req    = 1'b0;
  logic        early_ack;
  logic        late_ack;
  logic [31:0] early_rdata;
  logic [31:0] late_rdata;

  reset_split_dut early (
    .clk       (clk),
    .rst_n     (early_rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (early_req),
    .cfg_ack   (early_ack),
    .cfg_rdata (early_rdata)
  );

  reset_split_dut late (
    .clk       (clk),
    .rst_n     (late_rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (late_req),
    .cfg_ack   (late_ack),
    .cfg_rdata (late_rdata)
  );

  // --------------------------------------------------------------------------
  // Registers of the port
  // --------------------------------------------------------------------------

  function automatic logic [REGISTERS-1:0] differing();
    differing[0] = early.u_cwr.u_reset_sync.cfg_enable !== late.u_cwr.u_reset_sync.cfg_enable;
    differing[1] = early.u_cwr.u_cfg_port.state !== late.u_cwr.u_cfg_port.state;
    differing[2] = early.u_cwr.u_cfg_port.request_level !== late.u_cwr.u_cfg_port.request_level;
    differing[3] = early.u_cwr.u_cfg_port.ack_pulse !== late.u_cwr.u_cfg_port.ack_pulse;
    differing[4] = early.u_cwr.u_cfg_port.cfg_rdata !== late.u_cwr.u_cfg_port.cfg_rdata;
  endfunction

  // A force released at once leaves the value until the register next loads
  task automatic take_early(input logic [REGISTERS-1:0] chosen);
    if (chosen[0]) begin
      force late.u_cwr.u_reset_sync.cfg_enable = early.u_cwr.u_reset_sync.cfg_enable;
      release late.u_cwr.u_reset_sync.cfg_enable;
    end
    if (chosen[1]) begin
      force late.u_cwr.u_cfg_port.state = early.u_cwr.u_cfg_port.state;
      release late.u_cwr.u_cfg_port.state;
    end
    if (chosen[2]) begin
      force late.u_cwr.u_cfg_port.request_level = early.u_cwr.u_cfg_port.request_level;
      release late.u_cwr.u_cfg_port.request_level;
    end
    if (chosen[3]) begin
      force late.u_cwr.u_cfg_port.ack_pulse = early.u_cwr.u_cfg_port.ack_pulse;
      release late.u_cwr.u_cfg_port.ack_pulse;
    end
    if (chosen[4]) begin
      force late.u_cwr.u_cfg_port.cfg_rdata = early.u_cwr.u_cfg_port.cfg_rdata;
      release late.u_cwr.u_cfg_port.cfg_rdata;
    end
  endtask

  function automatic string register_list(input logic [REGISTERS-1:0] chosen);
    string list = "";
    for (int index = 0; index < REGISTERS; index++) begin
      if (chosen[index]) list = {list, (list == "") ? "" : " ", REGISTER_NAMES[index]};
    end
    return (list == "") ? "none" : list;
  endfunction

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int error_count = 0;
  int hung_sets = 0;
  int early_acks = 0;
  int late_acks = 0;
  bit in_reset = 1'b0;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= REPORTED_ERRORS) $error("%s", message);
  endtask

  always @(posedge cfg_clk) begin
    if (early_ack === 1'b1) early_acks++;
    if (late_ack === 1'b1) late_acks++;
    if (in_reset && (early_ack === 1'b1 || late_ack === 1'b1)) begin
      fail($sformatf("reset_split: cfg_ack high at %0t while the core is in reset", $realtime));
    end
  end

  // Waits for one copy's acknowledge after the core reset and ends its read
  task automatic await_ack(input bit late_copy, input string label, output bit acked);
    logic [31:0] rdata;

    acked = 1'b0;
    for (int cycle = 0; cycle < ACK_TIMEOUT && !acked; cycle++) begin
      @(posedge cfg_clk);
      acked = late_copy ? (late_ack === 1'b1) : (early_ack === 1'b1);
    end
    rdata = late_copy ? late_rdata : early_rdata;
    if (!acked) begin
      fail($sformatf("reset_split: %s: no cfg_ack within %0d cfg_clk cycles after the core reset", label, ACK_TIMEOUT));
    end else if (rdata !== BLOCK_ID) begin
      fail($sformatf("reset_split: %s: ID read %08h", label, rdata));
    end
    #(DRIVE_DELAY);
    if (late_copy) late_req = 1'b0;
    else early_req = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [REGISTERS-1:0] split;
    logic [REGISTERS-1:0] seen_split;
    bit                   at_edge;
    bit                   early_acked;
    bit                   late_acked;
    int                   acks_before;

    seen_split = '0;

    for (int subset = 0; subset < SETS; subset++) begin

      // Both resets on both copies
      #(DRIVE_DELAY);
      early_rst_n = 1'b0;
      late_rst_n  = 1'b0;
      cfg_rst_n   = 1'b0;
      repeat (3) @(posedge cfg_clk);
      #(DRIVE_DELAY);
      early_rst_n = 1'b1;
      late_rst_n  = 1'b1;
      cfg_rst_n   = 1'b1;
      repeat (10) @(posedge cfg_clk);

      // Read of ID up to the edge that would raise cfg_ack
      #(DRIVE_DELAY);
      early_req = 1'b1;
      late_req  = 1'b1;
      at_edge = 1'b0;
      for (int cycle = 0; cycle < EDGE_TIMEOUT && !at_edge; cycle++) begin
        @(negedge cfg_clk);
        at_edge = late.u_cwr.u_cfg_port.request_level && late.u_cwr.u_cfg_port.acknowledge_sync;
      end
      if (!at_edge) begin
        fail($sformatf("reset_split: set %0d: the read never reached its acknowledge edge", subset));
        break;
      end
      if (differing() != '0) fail($sformatf("reset_split: set %0d: copies differ before the fall", subset));
      acks_before = early_acks + late_acks;

      // Core reset across the edge, then the split
      #(CFG_HALF_CYCLE - SKEW);
      early_rst_n = 1'b0;
      #(2 * SKEW);
      late_rst_n = 1'b0;
      in_reset = 1'b1;
      #(SKEW);
      split = differing();
      seen_split |= split;
      take_early(subset[REGISTERS-1:0] & split);

      repeat (RESET_CYCLES) @(posedge clk);
      #(DRIVE_DELAY / 4);
      early_rst_n = 1'b1;
      late_rst_n  = 1'b1;
      in_reset = 1'b0;

      fork
        await_ack(1'b0, "early copy", early_acked);
        await_ack(1'b1, $sformatf("late copy taking %s from the early one", register_list(subset[REGISTERS-1:0] & split)),
                  late_acked);
      join
      if (!early_acked || !late_acked) hung_sets++;
      repeat (3) @(posedge cfg_clk);
      if (early_acks + late_acks != acks_before + int'(early_acked) + int'(late_acked)) begin
        fail($sformatf("reset_split: set %0d: more than one cfg_ack for one read", subset));
      end
    end

    $display("reset_split: %0d sets, registers that took the edge apart: %s", SETS, register_list(seen_split));
    $display("reset_split: %0d sets left a copy without cfg_ack", hung_sets);
    $display("FIGURE reset_split_errors %0d", error_count);
    if (error_count != 0) begin
      $display("RESET_SPLIT FAIL");
      $fatal(1, "%0d errors", error_count);
    end
    $display("RESET_SPLIT PASS");
    $finish;
  end

endmodule
