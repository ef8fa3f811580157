# ==============================================================================
# views.tcl                Top level LEF and timing view of one corner
# ==============================================================================
# One corner in each session, since a view written with several corners loaded
# takes the slow clock-to-output for every corner.

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(VIEW_CORNER)

read_db $::env(RESULTS_DIR)/9_final.odb
read_timing_views $corner

# ------------------------------------------------------------------------------
# Constraints without drivers
# ------------------------------------------------------------------------------
# The timing model would add a driving cell's delay to every arc, so the views
# are written from a copy of the constraints without set_driving_cell.
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set view_sdc $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_views.sdc
set copy [open $view_sdc w]
foreach line [split $text \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    puts $copy $line
}
close $copy

set ::clock_tree_built 1
set ::env(SDC_FILE) $view_sdc
read_constraints
set_wire_values
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
write_timing_model -corner $corner $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
report_clock_latency
