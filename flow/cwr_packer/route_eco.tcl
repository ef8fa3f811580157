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
set setup_miss [expr {[worst_slack -max -corner slow] < $setup_margin}]
set hold_miss  [expr {[worst_slack -min -corner fast] < 0}]
set limit_miss [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
if {$setup_miss || $hold_miss || $limit_miss} {
    global_route -start_incremental
    if {$limit_miss} { repair_design }
    if {$setup_miss} { repair_timing -setup -repair_tns 100 -setup_margin $setup_margin }
    unset_dont_use {HB*}
    if {$hold_miss} { repair_timing -hold -hold_margin $routed_hold_margin }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/8_route_eco_drc.rpt \
        -bottom_routing_layer M2 -top_routing_layer [rule_layer $::env(DESIGN_NAME) top] -verbose 1
}

save_stage 8_route_eco

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage 8_route_eco
