// ============================================================================
// reset_x_tb.sv : known control outputs of cwr after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  import cwr_pkg::*;

  localparam int PORTS           = GROUPS;
  localparam int RESET_CYCLES    = 32;
  localparam int CHECK_CYCLES    = 3000;
  localparam int ACK_TIMEOUT     = 400;
  localparam int REPORTED_ERRORS = 20;

  // Register map
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_RBA_SHADOW  = 12'h010;
  localparam logic [11:0] ADDR_RELOAD      = 12'h020;
  localparam logic [11:0] ADDR_TABLE_INDEX = 12'h100;
  localparam logic [11:0] ADDR_TABLE_LO    = 12'h101;
  localparam logic [11:0] ADDR_TABLE_HI    = 12'h102;

  // --------------------------------------------------------------------------
  // Clocks and stimulus
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #0.48828125 clk = ~clk;
  always #5.0 cfg_clk = ~cfg_clk;

  logic              rst_n      = 1'b1;
  logic              cfg_rst_n  = 1'b1;
  logic              sym_strobe = 1'b0;

  logic [31:0]       tdata  [PORTS] = '{default: '0};
  logic              tvalid [PORTS] = '{default: 1'b0};
  logic              tlast  [PORTS] = '{default: 1'b0};
  logic [16:0]       tuser  [PORTS] = '{default: '0};
  logic              tready [PORTS];

  logic [63:0]       cw_data  [CHANNELS];
  logic              cw_valid [CHANNELS];
  logic [1:0]        cw_sg    [CHANNELS];
  logic              cw_sop   [CHANNELS];
  logic              cw_eop   [CHANNELS];
  logic              cw_ready [CHANNELS] = '{default: 1'b1};

  logic              cfg_req   = 1'b0;
  logic              cfg_we    = 1'b0;
  logic [11:0]       cfg_addr  = '0;
  logic [31:0]       cfg_wdata = '0;
  logic              cfg_ack;
  logic [31:0]       cfg_rdata;

  logic [SCAN_CHAINS-1:0] scan_out;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  cwr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .s0_axis_tdata  (tdata[0]),
    .s0_axis_tvalid (tvalid[0]),
    .s0_axis_tlast  (tlast[0]),
    .s0_axis_tuser  (tuser[0]),
    .s0_axis_tready (tready[0]),
    .s1_axis_tdata  (tdata[1]),
    .s1_axis_tvalid (tvalid[1]),
    .s1_axis_tlast  (tlast[1]),
    .s1_axis_tuser  (tuser[1]),
    .s1_axis_tready (tready[1]),
    .s2_axis_tdata  (tdata[2]),
    .s2_axis_tvalid (tvalid[2]),
    .s2_axis_tlast  (tlast[2]),
    .s2_axis_tuser  (tuser[2]),
    .s2_axis_tready (tready[2]),
    .s3_axis_tdata  (tdata[3]),
    .s3_axis_tvalid (tvalid[3]),
    .s3_axis_tlast  (tlast[3]),
    .s3_axis_tuser  (tuser[3]),
    .s3_axis_tready (tready[3]),
    .cw0_data       (cw_data[0]),
    .cw0_valid      (cw_valid[0]),
    .cw0_sg         (cw_sg[0]),
    .cw0_sop        (cw_sop[0]),
    .cw0_eop        (cw_eop[0]),
    .cw0_ready      (cw_ready[0]),
    .cw1_data       (cw_data[1]),
    .cw1_valid      (cw_valid[1]),
    .cw1_sg         (cw_sg[1]),
    .cw1_sop        (cw_sop[1]),
    .cw1_eop        (cw_eop[1]),
    .cw1_ready      (cw_ready[1]),
    .cw2_data       (cw_data[2]),
    .cw2_valid      (cw_valid[2]),
    .cw2_sg         (cw_sg[2]),
    .cw2_sop        (cw_sop[2]),
    .cw2_eop        (cw_eop[2]),
    .cw2_ready      (cw_ready[2]),
    .cw3_data       (cw_data[3]),
    .cw3_valid      (cw_valid[3]),
    .cw3_sg         (cw_sg[3]),
    .cw3_sop        (cw_sop[3]),
    .cw3_eop        (cw_eop[3]),
    .cw3_ready      (cw_ready[3]),
    .cw4_data       (cw_data[4]),
    .cw4_valid      (cw_valid[4]),
    .cw4_sg         (cw_sg[4]),
    .cw4_sop        (cw_sop[4]),
    .cw4_eop        (cw_eop[4]),
    .cw4_ready      (cw_ready[4]),
    .cw5_data       (cw_data[5]),
    .cw5_valid      (cw_valid[5]),
    .cw5_sg         (cw_sg[5]),
    .cw5_sop        (cw_sop[5]),
    .cw5_eop        (cw_eop[5]),
    .cw5_ready      (cw_ready[5]),
    .sym_strobe     (sym_strobe),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Outputs are sampled mid-cycle, at the falling edge of their own clock,
  // from the release of the later reset to the end of the run.

  bit     checking = 1'b0;
  int     error_count = 0;
  longint core_samples = 0;
  longint register_samples = 0;
  int     valid_words = 0;
  int     acks = 0;

  longint cycle = 0;
  longint unknown_samples [string];
  longint first_unknown [string];

  task automatic fail(input string message);
    error_count++;
    if (error_count <= REPORTED_ERRORS) $error("%s", message);
  endtask

  task automatic check_known(input string name, input logic [1:0] value, input int width);
    if (!$isunknown(width == 1 ? value[0] : value)) return;
    if (!unknown_samples.exists(name)) begin
      unknown_samples[name] = 0;
      first_unknown[name] = cycle;
    end
    unknown_samples[name]++;
    fail($sformatf("%s is %b at cycle %0d", name, width == 1 ? value[0:0] : value, cycle));
  endtask

  always @(posedge clk) cycle++;

  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      for (int port = 0; port < PORTS; port++) begin
        check_known($sformatf("s%0d_axis_tready", port), {1'b0, tready[port]}, 1);
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        check_known($sformatf("cw%0d_valid", channel), {1'b0, cw_valid[channel]}, 1);
        check_known($sformatf("cw%0d_sop", channel), {1'b0, cw_sop[channel]}, 1);
        check_known($sformatf("cw%0d_eop", channel), {1'b0, cw_eop[channel]}, 1);
        check_known($sformatf("cw%0d_sg", channel), cw_sg[channel], 2);
        if (cw_valid[channel] === 1'b1) valid_words++;
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      register_samples++;
      check_known("cfg_ack", {1'b0, cfg_ack}, 1);
      if (cfg_ack === 1'b1) acks++;
    end
  end

  // --------------------------------------------------------------------------
  // Register port and frames
  // --------------------------------------------------------------------------

  task automatic register_access(input bit write, input logic [11:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    int wait_cycles;

    @(posedge cfg_clk);
    cfg_req   <= 1'b1;
    cfg_we    <= write;
    cfg_addr  <= address;
    cfg_wdata <= data;

    wait_cycles = 0;
    do begin
      @(posedge cfg_clk);
      wait_cycles++;
      if (wait_cycles > ACK_TIMEOUT) begin
        $fatal(1, "register access to 0x%03h not acknowledged", address);
      end
    end while (cfg_ack !== 1'b1);

    read_data = cfg_rdata;
    cfg_req <= 1'b0;
    cfg_we  <= 1'b0;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic send_frame(input int port, input int length);
    int beats;
    beats = (length + 3) / 4;
    for (int beat = 0; beat < beats; beat++) begin
      tvalid[port] <= 1'b1;
      tdata[port]  <= 32'h0101_0101 * (beat + 1);
      tlast[port]  <= (beat == beats - 1);
      tuser[port]  <= {2'd0, 4'd0, 11'(length)};
      do @(posedge clk); while (tready[port] !== 1'b1);
    end
    tvalid[port] <= 1'b0;
    tlast[port]  <= 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Both resets are asserted at the start with every input known. After
  // release the run idles, reads ID, and sends one frame into two full
  // 64-byte codewords so that every checked output also toggles.

  initial begin
    logic [31:0] read_data;

    // Asserted after time zero so that the asynchronous clears see an edge
    #0.2;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    repeat (2) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    checking = 1'b1;

    fork
      begin
        repeat (CHECK_CYCLES) @(posedge clk);
      end
      begin
        repeat (300) @(posedge clk);
        register_access(1'b0, ADDR_ID, 32'h0, read_data);
        if (read_data !== BLOCK_ID) fail($sformatf("ID reads 0x%08h", read_data));
        register_write(ADDR_RELOAD, 32'h000F_FFFF);
        register_write(ADDR_TABLE_INDEX, 32'h0000_0000);
        register_write(ADDR_TABLE_LO, 32'd64);
        register_write(ADDR_TABLE_HI, 32'h0);
        @(posedge clk);
        sym_strobe <= 1'b1;
        @(posedge clk);
        sym_strobe <= 1'b0;
        repeat (8) @(posedge clk);
        send_frame(0, 140);
      end
    join

    checking = 1'b0;
    $display("reset_x: %0d core and %0d register samples, %0d codeword words, %0d acknowledges",
             core_samples, register_samples, valid_words, acks);
    foreach (unknown_samples[name]) begin
      $display("reset_x: unknown %s in %0d samples, first at cycle %0d",
               name, unknown_samples[name], first_unknown[name]);
    end
    $display("FIGURE reset_x_errors %0d", error_count);
    if (valid_words == 0) fail("no codeword word left the design");
    if (acks < 5) fail("fewer register accesses ended than were made");
    if (error_count != 0) begin
      $display("RESET_X FAIL");
      $fatal(1, "%0d unknown samples or errors", error_count);
    end
    $display("RESET_X PASS");
    $finish;
  end

endmodule
