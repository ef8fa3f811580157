// ============================================================================
// cwr_rba.sv : resource block assignment, shadow and active banks
// ============================================================================

module cwr_rba
  import cwr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   strobe,

  // Shadow bank write
  input  logic                                   write_enable,
  input  logic [SG_WIDTH-1:0]                    write_group,
  input  logic [TGROUPS*FDX_CHANNELS-1:0]        write_data,

  output logic [GROUPS*TGROUPS*FDX_CHANNELS-1:0] shadow,
  output logic [GROUPS*TGROUPS*FDX_CHANNELS-1:0] active
);

  localparam int BANK_WIDTH = TGROUPS * FDX_CHANNELS;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic                  shadow_clk;
    logic                  active_clk;
    logic [BANK_WIDTH-1:0] shadow_bank;
    logic [BANK_WIDTH-1:0] active_bank;

    assign shadow[g*BANK_WIDTH +: BANK_WIDTH] = shadow_bank;
    assign active[g*BANK_WIDTH +: BANK_WIDTH] = active_bank;

    cwr_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (~rst_n | (write_enable & (write_group == SG_WIDTH'(g)))),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    cwr_clock_gate u_active_gate (
      .clk         (clk),
      .enable      (~rst_n | strobe),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (!rst_n) begin
        shadow_bank <= '0;
      end else begin
        shadow_bank <= write_data;
      end
    end

    // A write in the strobe cycle lands after the copy, so it waits for the
    // next strobe.
    always_ff @(posedge active_clk) begin
      if (!rst_n) begin
        active_bank <= '0;
      end else begin
        active_bank <= shadow_bank;
      end
    end
  end

endmodule
