// ============================================================================
// cwr_packer_dut.sv : packer partition netlist in scan shift
// ============================================================================

package scan_shift_level_pkg;
  localparam string LEVEL  = "cwr_packer";
  localparam int    CHAINS = cwr_pkg::PACKER_SCAN_CHAINS;
endpackage

module scan_shift_dut (
  input  logic                                     clk,
  input  logic                                     cfg_clk,
  input  logic                                     rst_n,
  input  logic                                     cfg_rst_n,
  input  logic                                     scan_en,
  input  logic                                     test_mode,
  input  logic [scan_shift_level_pkg::CHAINS-1:0] scan_in,
  output logic [scan_shift_level_pkg::CHAINS-1:0] scan_out
);

  // Functional inputs held low
  cwr_packer u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .xb_valid   ('0),
    .xb_marker  ('0),
    .xb_sop     ('0),
    .xb_eop     ('0),
    .xb_data    ('0),
    .xb_bytes   ('0),
    .xb_sg      ('0),
    .xb_profile ('0),
    .xb_tgroup  ('0),
    .xb_symbol  ('0),
    .xb_credit  (),
    .tbl_req    ('0),
    .tbl_we     ('0),
    .tbl_addr   ('0),
    .tbl_wdata  ('0),
    .tbl_ack    (),
    .tbl_rdata  (),
    .cw_data    (),
    .cw_valid   (),
    .cw_sop     (),
    .cw_eop     (),
    .cw_sg      (),
    .cw_ready   ('0)
  );

endmodule
