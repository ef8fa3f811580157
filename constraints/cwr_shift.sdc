# ==============================================================================
# cwr_shift.sdc            Top level, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
set shift_period 10000.0

create_clock -name clk     -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold  300 [get_clocks cfg_clk]

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------
# Shift holds the scan enable and test mode high for the whole pattern load.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# The core reset is held off through shift. The test-mode bypass takes rst_n
# straight to the partitions' reset inputs, and where repair has merged the
# bypass into a partition's reset gate, rst_n is that input's only path.
set_case_analysis 1 [get_ports rst_n]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# The clock ports get their driver once the trees are built: on an ideal clock
# the driver would carry the whole clock net.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk}]
}
set_load 2.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core     [at_mean_arrival clk]
set register [at_mean_arrival cfg_clk]

set outside [expr {0.60 * $shift_period}]

# ------------------------------------------------------------------------------
# clk: scan chains
# ------------------------------------------------------------------------------
set_input_delay  {*}$core -max $outside [get_ports scan_in*]
set_input_delay  {*}$core -min 0        [get_ports scan_in*]
set_output_delay {*}$core -max $outside [get_ports scan_out*]
set_output_delay {*}$core -min 0        [get_ports scan_out*]

# ------------------------------------------------------------------------------
# clk: functional ports
# ------------------------------------------------------------------------------
set core_in  [get_ports {s*_axis_tdata* s*_axis_tvalid s*_axis_tlast s*_axis_tuser* sym_strobe cw*_ready}]
set core_out [get_ports {s*_axis_tready cw*_data* cw*_valid cw*_sg* cw*_sop cw*_eop}]

set_input_delay  {*}$core -max $outside $core_in
set_input_delay  {*}$core -min 0        $core_in
set_output_delay {*}$core -max $outside $core_out
set_output_delay {*}$core -min 0        $core_out

# ------------------------------------------------------------------------------
# cfg_clk: register port
# ------------------------------------------------------------------------------
set register_in [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]

set_input_delay  {*}$register -max 5000 $register_in
set_input_delay  {*}$register -min 0    $register_in
set_output_delay {*}$register -max 5000 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$register -min 0    [get_ports {cfg_ack cfg_rdata*}]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# Both resets assert at once and release through their own synchronizers, so
# only the wire to the synchronizers' clear pins is bounded. The test-mode
# bypass from rst_n to the partitions is left out: rst_n is static whenever
# test_mode selects it.
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}] -to [all_registers -async_pins]
# Hold at the clear pins is covered by the synchronizers' release.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# ------------------------------------------------------------------------------
# Crossings between cfg_clk and clk
# ------------------------------------------------------------------------------
# Both clocks run at the shift rate from their own ports and stay unrelated.
# The handshake paths keep one shift period as their bound.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Hold is meaningless between unrelated clocks, the bound above stays in force.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# Return side of the handshake and the read data, bounded alike.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Hold is meaningless between unrelated clocks, the bound above stays in force.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
