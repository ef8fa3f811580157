# ==============================================================================
# route_eco.tcl            Packer partition repair on the routed database
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 7_droute
apply_routing_rules $::env(DESIGN_NAME)
apply_padding_rule
set ::clock_tree_built 1

# The port budgets take their reference register from the clock arrivals, so
# the constraints are read on the extracted wires, as sign-off reads them.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_constraints
report_stage 8_route_eco_before

# ------------------------------------------------------------------------------
# Repair of what routing left
# ------------------------------------------------------------------------------
# Only a miss opens the routes again, since each detailed route of the touched
# nets costs minutes.
proc input_hold_paths {corner slack_max} {
    find_timing_paths -from [all_inputs -no_clocks] -path_delay min -corner $corner \
        -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack -slack_max $slack_max
}

# Sign-off times the port budgets from the register nearest the mean clock
# arrival at FF alone, and the flow's pick is nearest the means of both
# corners, which arrived 12 ps later at FF on the first layouts. The flow's
# hold repair also leaves paths from input ports alone. Each input path
# below 16 ps at FF so gets a hold buffer ahead of its endpoint, for up to
# three rounds.
set port_hold_margin 16
set port_hold_cell   HB1xp67_ASAP7_75t_R

set setup_miss [expr {[worst_slack -max -corner slow] < $setup_margin}]
set hold_miss  [expr {[worst_slack -min -corner fast] < 0}]
set port_miss  [expr {[llength [input_hold_paths fast $port_hold_margin]] > 0}]
set limit_miss [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
puts [format "routed misses: setup %d hold %d input hold %d limits %d" $setup_miss $hold_miss $port_miss $limit_miss]
if {$setup_miss || $hold_miss || $port_miss || $limit_miss} {
    global_route -start_incremental
    if {$limit_miss} { repair_design }
    if {$setup_miss} { repair_timing -setup -repair_tns 100 -setup_margin $setup_margin }
    unset_dont_use {HB*}
    if {$hold_miss} { repair_timing -hold -hold_margin $routed_hold_margin }
    for {set round 0} {$round < 3} {incr round} {
        set paths [input_hold_paths fast $port_hold_margin]
        if {![llength $paths]} break
        foreach path $paths {
            set pin [$path pin]
            puts [format "input hold: %s at %.1f ps, buffered" [get_full_name $pin] [sta::time_sta_ui [$path slack]]]
            insert_buffer -buffer_cell $port_hold_cell -load_pins [list $pin] -buffer_name port_hold -net_name port_hold
        }
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/8_route_eco_drc.rpt \
        -bottom_routing_layer M2 -top_routing_layer [rule_layer $::env(DESIGN_NAME) top] -verbose 1
}

save_stage 8_route_eco

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage 8_route_eco
