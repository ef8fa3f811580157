# ==============================================================================
# groute.tcl               Top level global route and repair
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 5_eco
apply_routing_rules $::env(DESIGN_NAME)
apply_padding_rule
set ::clock_tree_built 1
read_constraints
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Clock nets above the leaf level keep to the rule's clock layers. The route
# must end without overflow: global_route stops the stage otherwise.
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# The router takes a net into clock gates alone for a leaf, so the nets above
# the leaf level get the clock layers by name.
set trunk_nets [clock_trunk_nets]
source $::env(NET_ROUTING_HOOK)
keep_nets_on_layers $trunk_nets [rule_layer $::env(DESIGN_NAME) clock]
puts "clock nets above the leaf level: [llength $trunk_nets]"

global_route -congestion_report_file $::env(REPORTS_DIR)/6_groute_congestion.rpt -congestion_iterations 100

# ------------------------------------------------------------------------------
# Repair on the routes
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage 6_groute_before_repair

global_route -start_incremental
repair_design

# Setup repair changes only the cells of failing paths. Sizing all cells
# together before detailed routing left 206 ends failing, down to -100.8 ps
# on scan_en into u_packer5.
repair_timing -setup -repair_tns 100 -few_cells
unset_dont_use {HB*}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_groute_incremental.rpt

estimate_parasitics -global_routing
check_placement
report_stage 6_groute

save_stage 6_groute
