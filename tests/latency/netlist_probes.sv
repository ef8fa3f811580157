// ============================================================================
// netlist_probes.sv : latency probes on netlist ports and SRAM pins
// ============================================================================

// Layout keeps the top's ports and the SRAMs' pins only. A beat is accepted
// on its port handshake, and a buffer write is an SRAM cycle with ce_in and
// we_in both high. Each group writes through its own SRAM.

// ----------------------------------------------------------------------------
// Buffer SRAM pins of one partition copy
// ----------------------------------------------------------------------------

module latency_buffer_pins ();

  logic [3:0]       write_enable;
  logic [3:0][7:0]  write_address;
  logic [3:0][63:0] write_data;

  assign write_enable[0]  = \u_buf.g_group[0].u_buffer_ram.u_ram .ce_in
                          & \u_buf.g_group[0].u_buffer_ram.u_ram .we_in;
  assign write_address[0] = \u_buf.g_group[0].u_buffer_ram.u_ram .addr_in;
  assign write_data[0]    = \u_buf.g_group[0].u_buffer_ram.u_ram .wd_in;

  assign write_enable[1]  = \u_buf.g_group[1].u_buffer_ram.u_ram .ce_in
                          & \u_buf.g_group[1].u_buffer_ram.u_ram .we_in;
  assign write_address[1] = \u_buf.g_group[1].u_buffer_ram.u_ram .addr_in;
  assign write_data[1]    = \u_buf.g_group[1].u_buffer_ram.u_ram .wd_in;

  assign write_enable[2]  = \u_buf.g_group[2].u_buffer_ram.u_ram .ce_in
                          & \u_buf.g_group[2].u_buffer_ram.u_ram .we_in;
  assign write_address[2] = \u_buf.g_group[2].u_buffer_ram.u_ram .addr_in;
  assign write_data[2]    = \u_buf.g_group[2].u_buffer_ram.u_ram .wd_in;

  assign write_enable[3]  = \u_buf.g_group[3].u_buffer_ram.u_ram .ce_in
                          & \u_buf.g_group[3].u_buffer_ram.u_ram .we_in;
  assign write_address[3] = \u_buf.g_group[3].u_buffer_ram.u_ram .addr_in;
  assign write_data[3]    = \u_buf.g_group[3].u_buffer_ram.u_ram .wd_in;

endmodule

// Bound into every partition copy, so that the escaped SRAM names above
// resolve upward to the SRAMs of that copy.
bind cwr_packer latency_buffer_pins u_latency_pins ();

// ----------------------------------------------------------------------------
// Probes
// ----------------------------------------------------------------------------

module latency_probes (
  input  logic                                    tvalid        [cwr_pkg::GROUPS],
  input  logic                                    tready        [cwr_pkg::GROUPS],
  output logic                                    accept        [cwr_pkg::GROUPS],
  output logic [cwr_pkg::GROUPS-1:0]              write_enable  [cwr_pkg::CHANNELS],
  output logic [cwr_pkg::GROUPS-1:0][1:0]         write_sg      [cwr_pkg::CHANNELS],
  output logic [cwr_pkg::GROUPS-1:0][7:0]         write_address [cwr_pkg::CHANNELS],
  output logic [cwr_pkg::GROUPS-1:0][63:0]        write_data    [cwr_pkg::CHANNELS]
);

  // A netlist has no parameters left. The latency script counts the ingress
  // FIFO's entries in the partition netlist and passes the count here.
  function automatic int partition_depth();
    int depth;
    depth = -1;
    void'($value$plusargs("ingress_depth=%d", depth));
    return depth;
  endfunction

  for (genvar port = 0; port < cwr_pkg::GROUPS; port++) begin : g_port
    assign accept[port] = tvalid[port] & tready[port];
  end

  for (genvar channel = 0; channel < cwr_pkg::CHANNELS; channel++) begin : g_channel
    for (genvar group = 0; group < cwr_pkg::GROUPS; group++) begin : g_group
      assign write_sg[channel][group] = 2'(group);
    end
  end

  assign write_enable[0]  = latency_tb.dut.u_packer0.u_latency_pins.write_enable;
  assign write_address[0] = latency_tb.dut.u_packer0.u_latency_pins.write_address;
  assign write_data[0]    = latency_tb.dut.u_packer0.u_latency_pins.write_data;

  assign write_enable[1]  = latency_tb.dut.u_packer1.u_latency_pins.write_enable;
  assign write_address[1] = latency_tb.dut.u_packer1.u_latency_pins.write_address;
  assign write_data[1]    = latency_tb.dut.u_packer1.u_latency_pins.write_data;

  assign write_enable[2]  = latency_tb.dut.u_packer2.u_latency_pins.write_enable;
  assign write_address[2] = latency_tb.dut.u_packer2.u_latency_pins.write_address;
  assign write_data[2]    = latency_tb.dut.u_packer2.u_latency_pins.write_data;

  assign write_enable[3]  = latency_tb.dut.u_packer3.u_latency_pins.write_enable;
  assign write_address[3] = latency_tb.dut.u_packer3.u_latency_pins.write_address;
  assign write_data[3]    = latency_tb.dut.u_packer3.u_latency_pins.write_data;

  assign write_enable[4]  = latency_tb.dut.u_packer4.u_latency_pins.write_enable;
  assign write_address[4] = latency_tb.dut.u_packer4.u_latency_pins.write_address;
  assign write_data[4]    = latency_tb.dut.u_packer4.u_latency_pins.write_data;

  assign write_enable[5]  = latency_tb.dut.u_packer5.u_latency_pins.write_enable;
  assign write_address[5] = latency_tb.dut.u_packer5.u_latency_pins.write_address;
  assign write_data[5]    = latency_tb.dut.u_packer5.u_latency_pins.write_data;

endmodule
