// ============================================================================
// cwr_dut.sv : top level netlist in scan shift
// ============================================================================

package scan_shift_level_pkg;
  localparam string LEVEL  = "cwr";
  localparam int    CHAINS = cwr_pkg::SCAN_CHAINS;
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
  cwr u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .s0_axis_tdata  ('0),
    .s0_axis_tvalid ('0),
    .s0_axis_tlast  ('0),
    .s0_axis_tuser  ('0),
    .s0_axis_tready (),
    .s1_axis_tdata  ('0),
    .s1_axis_tvalid ('0),
    .s1_axis_tlast  ('0),
    .s1_axis_tuser  ('0),
    .s1_axis_tready (),
    .s2_axis_tdata  ('0),
    .s2_axis_tvalid ('0),
    .s2_axis_tlast  ('0),
    .s2_axis_tuser  ('0),
    .s2_axis_tready (),
    .s3_axis_tdata  ('0),
    .s3_axis_tvalid ('0),
    .s3_axis_tlast  ('0),
    .s3_axis_tuser  ('0),
    .s3_axis_tready (),
    .cw0_data       (),
    .cw0_valid      (),
    .cw0_sg         (),
    .cw0_sop        (),
    .cw0_eop        (),
    .cw0_ready      ('0),
    .cw1_data       (),
    .cw1_valid      (),
    .cw1_sg         (),
    .cw1_sop        (),
    .cw1_eop        (),
    .cw1_ready      ('0),
    .cw2_data       (),
    .cw2_valid      (),
    .cw2_sg         (),
    .cw2_sop        (),
    .cw2_eop        (),
    .cw2_ready      ('0),
    .cw3_data       (),
    .cw3_valid      (),
    .cw3_sg         (),
    .cw3_sop        (),
    .cw3_eop        (),
    .cw3_ready      ('0),
    .cw4_data       (),
    .cw4_valid      (),
    .cw4_sg         (),
    .cw4_sop        (),
    .cw4_eop        (),
    .cw4_ready      ('0),
    .cw5_data       (),
    .cw5_valid      (),
    .cw5_sg         (),
    .cw5_sop        (),
    .cw5_eop        (),
    .cw5_ready      ('0),
    .sym_strobe     ('0),
    .cfg_req        ('0),
    .cfg_we         ('0),
    .cfg_addr       ('0),
    .cfg_wdata      ('0),
    .cfg_ack        (),
    .cfg_rdata      (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
