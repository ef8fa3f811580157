// ============================================================================
// rtl_probes.sv : latency probes on the RTL's internal signals
// ============================================================================

module latency_probes (
  input  logic                                    tvalid        [cwr_pkg::GROUPS],
  input  logic                                    tready        [cwr_pkg::GROUPS],
  output logic                                    accept        [cwr_pkg::GROUPS],
  output logic [cwr_pkg::GROUPS-1:0]              write_enable  [cwr_pkg::CHANNELS],
  output logic [cwr_pkg::GROUPS-1:0][1:0]         write_sg      [cwr_pkg::CHANNELS],
  output logic [cwr_pkg::GROUPS-1:0][7:0]         write_address [cwr_pkg::CHANNELS],
  output logic [cwr_pkg::GROUPS-1:0][63:0]        write_data    [cwr_pkg::CHANNELS]
);

  function automatic int partition_depth();
    return latency_tb.dut.u_packer0.INGRESS_DEPTH;
  endfunction

  // Acceptance in each port's parser
  assign accept[0] = latency_tb.dut.g_ingress[0].u_ingress.accept;
  assign accept[1] = latency_tb.dut.g_ingress[1].u_ingress.accept;
  assign accept[2] = latency_tb.dut.g_ingress[2].u_ingress.accept;
  assign accept[3] = latency_tb.dut.g_ingress[3].u_ingress.accept;

  // Buffer writes, one lane per group
  assign write_enable[0]  = latency_tb.dut.u_packer0.u_buf.write_enable;
  assign write_sg[0]      = latency_tb.dut.u_packer0.u_buf.write_sg;
  assign write_address[0] = latency_tb.dut.u_packer0.u_buf.write_address;
  assign write_data[0]    = latency_tb.dut.u_packer0.u_buf.write_data;

  assign write_enable[1]  = latency_tb.dut.u_packer1.u_buf.write_enable;
  assign write_sg[1]      = latency_tb.dut.u_packer1.u_buf.write_sg;
  assign write_address[1] = latency_tb.dut.u_packer1.u_buf.write_address;
  assign write_data[1]    = latency_tb.dut.u_packer1.u_buf.write_data;

  assign write_enable[2]  = latency_tb.dut.u_packer2.u_buf.write_enable;
  assign write_sg[2]      = latency_tb.dut.u_packer2.u_buf.write_sg;
  assign write_address[2] = latency_tb.dut.u_packer2.u_buf.write_address;
  assign write_data[2]    = latency_tb.dut.u_packer2.u_buf.write_data;

  assign write_enable[3]  = latency_tb.dut.u_packer3.u_buf.write_enable;
  assign write_sg[3]      = latency_tb.dut.u_packer3.u_buf.write_sg;
  assign write_address[3] = latency_tb.dut.u_packer3.u_buf.write_address;
  assign write_data[3]    = latency_tb.dut.u_packer3.u_buf.write_data;

  assign write_enable[4]  = latency_tb.dut.u_packer4.u_buf.write_enable;
  assign write_sg[4]      = latency_tb.dut.u_packer4.u_buf.write_sg;
  assign write_address[4] = latency_tb.dut.u_packer4.u_buf.write_address;
  assign write_data[4]    = latency_tb.dut.u_packer4.u_buf.write_data;

  assign write_enable[5]  = latency_tb.dut.u_packer5.u_buf.write_enable;
  assign write_sg[5]      = latency_tb.dut.u_packer5.u_buf.write_sg;
  assign write_address[5] = latency_tb.dut.u_packer5.u_buf.write_address;
  assign write_data[5]    = latency_tb.dut.u_packer5.u_buf.write_data;

endmodule
