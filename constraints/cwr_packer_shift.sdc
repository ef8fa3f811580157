# ==============================================================================
# cwr_packer_shift.sdc     Packer partition, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------
set shift_period 10000.0

create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------
# Shift holds the scan enable and test mode high for the whole pattern load.
set_case_analysis 1 [get_ports {scan_en test_mode}]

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
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set outside_in  [expr {0.60 * $shift_period}]
set outside_out [expr {0.60 * $shift_period}]

# Scan chains
set_input_delay  {*}$core -max $outside_in  [get_ports scan_in*]
set_input_delay  {*}$core -min 0            [get_ports scan_in*]
set_output_delay {*}$core -max $outside_out [get_ports scan_out*]
set_output_delay {*}$core -min 0            [get_ports scan_out*]

# Functional ports, which still reach the capture side of the scan flops
set_input_delay  {*}$core -max $outside_in  [get_ports {rst_n xb_valid xb_marker xb_sop xb_eop xb_data* xb_bytes* xb_sg* xb_profile* xb_tgroup* xb_symbol* tbl_req tbl_we tbl_addr* tbl_wdata* cw_ready}]
set_input_delay  {*}$core -min 0            [get_ports {rst_n xb_valid xb_marker xb_sop xb_eop xb_data* xb_bytes* xb_sg* xb_profile* xb_tgroup* xb_symbol* tbl_req tbl_we tbl_addr* tbl_wdata* cw_ready}]
set_output_delay {*}$core -max $outside_out [get_ports {xb_credit tbl_ack tbl_rdata* cw_data* cw_valid cw_sop cw_eop cw_sg*}]
set_output_delay {*}$core -min 0            [get_ports {xb_credit tbl_ack tbl_rdata* cw_data* cw_valid cw_sop cw_eop cw_sg*}]
