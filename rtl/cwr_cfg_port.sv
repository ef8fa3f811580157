// ============================================================================
// cwr_cfg_port.sv : register port, register clock side of the handshake
// ============================================================================

module cwr_cfg_port
  import cwr_pkg::*;
(
  input  logic                      cfg_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      port_enable,
  input  logic                      ack_enable,

  // Register port
  input  logic                      cfg_req,
  input  logic                      cfg_we,
  input  logic [CFG_ADDR_WIDTH-1:0] cfg_addr,
  input  logic [CFG_DATA_WIDTH-1:0] cfg_wdata,
  output logic                      cfg_ack,
  output logic [CFG_DATA_WIDTH-1:0] cfg_rdata,

  // Handshake with the core clock domain
  output logic                      request_level,
  output logic                      command_we,
  output logic [CFG_ADDR_WIDTH-1:0] command_addr,
  output logic [CFG_DATA_WIDTH-1:0] command_wdata,
  input  logic                      acknowledge_level,
  input  logic [CFG_DATA_WIDTH-1:0] response_data
);

  typedef enum logic [1:0] {
    IDLE,
    ARM,
    WAIT_ACK,
    DONE
  } state_t;

  state_t state;
  logic   acknowledge_sync;
  logic   ack_pulse;

  cwr_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (cfg_clk),
    .async_in (acknowledge_level),
    .sync_out (acknowledge_sync)
  );

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // The command is held in its own registers one cycle before the request
  // level rises and until the acknowledge returns, so the core domain samples
  // it stable. A new request waits for the last acknowledge to fall.
  //
  // port_enable must come from a register of cfg_clk. A raw reset's fall
  // reaching these flip-flops through logic could leave WAIT_ACK with the
  // request already low, which no acknowledge ever ends.
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request_level <= 1'b0;
      ack_pulse <= 1'b0;
    end else begin
      ack_pulse <= 1'b0;
      case (state)
        IDLE: begin
          if (cfg_req) begin
            state <= ARM;
          end
        end
        ARM: begin
          if (!acknowledge_sync) begin
            request_level <= 1'b1;
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (acknowledge_sync && port_enable) begin
            request_level <= 1'b0;
            ack_pulse <= 1'b1;
            state <= DONE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  logic command_clk;

  cwr_clock_gate u_command_gate (
    .clk         (cfg_clk),
    .enable      ((state == IDLE) & cfg_req),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_we <= cfg_we;
    command_addr <= cfg_addr;
    command_wdata <= cfg_wdata;
  end

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (state == WAIT_ACK && acknowledge_sync && port_enable) begin
      cfg_rdata <= response_data;
    end
  end

  // Forced low at once by either raw reset
  assign cfg_ack = ack_pulse & ack_enable;

endmodule
