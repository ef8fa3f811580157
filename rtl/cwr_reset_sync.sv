// ============================================================================
// cwr_reset_sync.sv : reset synchronizers, stretch and port enables
// ============================================================================

module cwr_reset_sync
  import cwr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cfg_clk,
  input  logic                cfg_rst_n,
  input  logic                test_mode,

  output logic                core_rst_n,
  output logic [CHANNELS-1:0] packer_rst_n,
  output logic                core_port_enable,
  output logic                core_check_enable,
  output logic                cfg_logic_rst_n,
  output logic                cfg_port_enable,
  output logic                cfg_ack_enable
);

  // Release count after the synchronizer; with the pipeline behind it the
  // shortest core reset lasts 16 cycles.
  localparam int STRETCH_CYCLES = 12;
  localparam int STRETCH_WIDTH = $clog2(STRETCH_CYCLES + 1);

  // ==========================================================================
  // Core domain
  // ==========================================================================

  logic                     core_sync1;
  logic                     core_sync2;
  logic [STRETCH_WIDTH-1:0] stretch_count;
  logic                     stretch_done;
  logic                     released;
  logic                     top_pipe;
  logic [CHANNELS-1:0]      packer_pipe;
  logic                     top_stage;
  logic                     core_enable;

  assign stretch_done = stretch_count == STRETCH_WIDTH'(STRETCH_CYCLES);

  // Synchronizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_sync1 <= 1'b0;
      core_sync2 <= 1'b0;
    end else begin
      core_sync1 <= 1'b1;
      core_sync2 <= core_sync1;
    end
  end

  // Stretch and reset pipeline
  always_ff @(posedge clk) begin
    if (!core_sync2) begin
      stretch_count <= '0;
      released <= 1'b0;
      top_pipe <= 1'b0;
      packer_pipe <= '0;
    end else begin
      if (!stretch_done) begin
        stretch_count <= stretch_count + STRETCH_WIDTH'(1);
      end
      released <= stretch_done;
      top_pipe <= released;
      packer_pipe <= {CHANNELS{released}};
    end
  end

  // Second stage of the top's own reset, matching the register that each
  // partition puts behind its reset input.
  always_ff @(posedge clk) begin
    top_stage <= top_pipe & core_sync2;
  end

  // Scheduler ports open one cycle after the logic behind them leaves reset
  always_ff @(posedge clk) begin
    if (!core_sync2) begin
      core_enable <= 1'b0;
    end else begin
      core_enable <= top_pipe & top_stage;
    end
  end

  // Only the synchronizer sees the raw reset, and its last stage falls with
  // it. Gating the pipeline outputs with that stage closes the ports and
  // starts the partitions' reset at the assertion, as an asynchronous clear
  // would, and covers the cycle before the registers behind are cleared.
  assign core_check_enable = core_sync2 & top_pipe & top_stage;

  assign core_rst_n = test_mode ? rst_n : top_stage;
  assign packer_rst_n = test_mode ? {CHANNELS{rst_n}} : packer_pipe & {CHANNELS{core_sync2}};
  assign core_port_enable = core_enable & core_sync2;

  // ==========================================================================
  // Register clock domain
  // ==========================================================================

  logic cfg_sync1;
  logic cfg_sync2;
  logic core_enable_sync1;
  logic core_enable_in_cfg;
  logic cfg_enable;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_sync1 <= 1'b0;
      cfg_sync2 <= 1'b0;
    end else begin
      cfg_sync1 <= 1'b1;
      cfg_sync2 <= cfg_sync1;
    end
  end

  // Core enable into the register clock, cleared at once by the core reset
  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_enable_sync1 <= 1'b0;
      core_enable_in_cfg <= 1'b0;
    end else begin
      core_enable_sync1 <= core_enable;
      core_enable_in_cfg <= core_enable_sync1;
    end
  end

  // The register port opens once both domains are out of reset. Its state
  // takes the enable from this register alone, so that all of its flip-flops
  // see one sample of a fall of either last stage.
  always_ff @(posedge cfg_clk) begin
    cfg_enable <= cfg_sync2 & core_enable_in_cfg;
  end

  assign cfg_logic_rst_n = test_mode ? cfg_rst_n : cfg_sync2;
  assign cfg_port_enable = cfg_enable;

  // The acknowledge also closes at once on either raw reset, through the last
  // stages of its synchronizers.
  assign cfg_ack_enable = cfg_enable & cfg_sync2 & core_enable_in_cfg;

endmodule
