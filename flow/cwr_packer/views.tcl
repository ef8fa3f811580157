# ==============================================================================
# views.tcl                Partition LEF and slow timing view
# ==============================================================================
# One corner only in this session, since a view written with several corners
# loaded takes the slow clock-to-output for every corner. A view from a stage
# before the clock tree shows the whole clock load at the clock pin.

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
read_timing_views slow
set ::clock_tree_built [expr {$::env(VIEW_STAGE) ni {1_floorplan 2_pdn 3_place}}]
set ::writing_views 1
read_constraints
set_wire_values
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
write_timing_model -corner slow $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lib
