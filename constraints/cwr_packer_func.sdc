# ==============================================================================
# cwr_packer_func.sdc      Packer partition, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------
set core_period 976.5625

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# The clock port gets its driver once the tree is built: on an ideal clock the
# driver would carry the whole clock net. The partition's timing views are
# written without it, since their model would add it to every arc.
if {[info exists ::clock_tree_built] && $::clock_tree_built && ![info exists ::writing_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 2.0 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets on clk
# ------------------------------------------------------------------------------
# The top owns 60% of the period at every pin: its launch register and channel
# wire ahead of an input, its channel wire and port budget behind an output.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set outside_in  [expr {0.60 * $core_period}]
set outside_out [expr {0.60 * $core_period}]

# Crossbar
set_input_delay  {*}$core -max $outside_in  [get_ports {xb_valid xb_marker xb_sop xb_eop xb_data* xb_bytes* xb_sg* xb_profile* xb_tgroup* xb_symbol*}]
set_input_delay  {*}$core -min 0            [get_ports {xb_valid xb_marker xb_sop xb_eop xb_data* xb_bytes* xb_sg* xb_profile* xb_tgroup* xb_symbol*}]
set_output_delay {*}$core -max $outside_out [get_ports xb_credit]
set_output_delay {*}$core -min 0            [get_ports xb_credit]

# Table link
set_input_delay  {*}$core -max $outside_in  [get_ports {tbl_req tbl_we tbl_addr* tbl_wdata*}]
set_input_delay  {*}$core -min 0            [get_ports {tbl_req tbl_we tbl_addr* tbl_wdata*}]
set_output_delay {*}$core -max $outside_out [get_ports {tbl_ack tbl_rdata*}]
set_output_delay {*}$core -min 0            [get_ports {tbl_ack tbl_rdata*}]

# Codeword port
set_input_delay  {*}$core -max $outside_in  [get_ports cw_ready]
set_input_delay  {*}$core -min 0            [get_ports cw_ready]
set_output_delay {*}$core -max $outside_out [get_ports {cw_data* cw_valid cw_sop cw_eop cw_sg*}]
set_output_delay {*}$core -min 0            [get_ports {cw_data* cw_valid cw_sop cw_eop cw_sg*}]

# Reset from the top's reset pipeline
set_input_delay  {*}$core -max $outside_in  [get_ports rst_n]
set_input_delay  {*}$core -min 0            [get_ports rst_n]

# Test ports, left free here so that shift paths are timed and get hold repair.
# The test controls switch only between shift and capture. The top keeps 45%
# of the period for its tree across the L to the partition pins, and the rest
# goes to the tree inside, which reaches every scan flop.
set test_control_in [expr {0.45 * $core_period}]

set_input_delay  {*}$core -max $test_control_in [get_ports {scan_en test_mode}]
set_input_delay  {*}$core -min 0                [get_ports {scan_en test_mode}]
set_input_delay  {*}$core -max $outside_in      [get_ports scan_in*]
set_input_delay  {*}$core -min 0                [get_ports scan_in*]
set_output_delay {*}$core -max $outside_out     [get_ports scan_out*]
set_output_delay {*}$core -min 0                [get_ports scan_out*]
