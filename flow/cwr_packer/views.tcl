# ==============================================================================
# views.tcl                Partition LEF and timing view of one corner
# ==============================================================================
# One corner in each session, since a view written with several corners loaded
# takes the slow clock-to-output for every corner. A view from a stage before
# the clock tree shows the whole clock load at the clock pin.

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(VIEW_CORNER)
set stage  $::env(VIEW_STAGE)
set routed [expr {$stage in {7_droute 8_route_eco 9_final}}]

read_db $::env(RESULTS_DIR)/$stage.odb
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

set ::clock_tree_built [expr {$stage ni {1_floorplan 2_pdn 3_place}}]
set ::writing_views 1
set ::env(SDC_FILE) $view_sdc
read_constraints
set_wire_values

if {$routed} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
write_timing_model -corner $corner $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
report_clock_latency
