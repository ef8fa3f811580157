# ==============================================================================
# final.tcl                Top level fill and final views
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 8_route_eco
set ::clock_tree_built 1
read_constraints

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# The fillers carry rails only, so they go in after routing.
filler_placement $fill_masters
global_connect
check_placement

# ------------------------------------------------------------------------------
# Final database, DEF and netlist
# ------------------------------------------------------------------------------
save_stage 9_final
set final $::env(FINAL_DIR)/$::env(DESIGN_NAME)
write_db  $final.odb
write_def $final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage 9_final
report_clock_latency
report_clock_skew
report_wire_length -summary
report_design_area
