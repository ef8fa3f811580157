# ==============================================================================
# route_eco.tcl            Packer partition repair on the routed database
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 7_droute
apply_routing_rules $::env(DESIGN_NAME)
apply_padding_rule
set ::clock_tree_built 1
read_constraints
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage 8_route_eco_before

# ------------------------------------------------------------------------------
# Repair of what routing left
# ------------------------------------------------------------------------------
# Only a miss opens the routes again, since each detailed route of the touched
# nets costs minutes.
proc port_hold_slack {corner} {
    set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -corner $corner \
        -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return 1e30 }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# Sign-off times the port budgets from the mean clock arrival of one corner
# at a time. Its pin at FF has arrived 11 ps later than this session's pick
# with both corners loaded, so the input ports get a wider hold margin.
set port_hold_margin 16
set setup_miss [expr {[worst_slack -max -corner slow] < $setup_margin}]
set hold_miss  [expr {[worst_slack -min -corner fast] < 0}]
set port_miss  [expr {[port_hold_slack fast] < $port_hold_margin}]
set limit_miss [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
puts [format "routed misses: setup %d hold %d input hold %d limits %d" $setup_miss $hold_miss $port_miss $limit_miss]
if {$setup_miss || $hold_miss || $port_miss || $limit_miss} {
    global_route -start_incremental
    if {$limit_miss} { repair_design }
    if {$setup_miss} { repair_timing -setup -repair_tns 100 -setup_margin $setup_margin }
    unset_dont_use {HB*}
    if {$port_miss} {
        set port_budget [at_mean_arrival clk]
        set_input_delay {*}$port_budget -min $port_hold_margin [all_inputs -no_clocks]
        repair_timing -hold -hold_margin $routed_hold_margin
        set_input_delay {*}$port_budget -min 0 [all_inputs -no_clocks]
    } elseif {$hold_miss} {
        repair_timing -hold -hold_margin $routed_hold_margin
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/8_route_eco_drc.rpt \
        -bottom_routing_layer M2 -top_routing_layer [rule_layer $::env(DESIGN_NAME) top] -verbose 1
}

save_stage 8_route_eco

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage 8_route_eco
