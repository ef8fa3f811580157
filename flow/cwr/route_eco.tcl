# ==============================================================================
# route_eco.tcl            Top level repair on the routed database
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
# Nets left in violation
# ------------------------------------------------------------------------------
# Nets that meet each other are routed again from fresh guides.
proc nets_in_violation {report} {
    set names {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![regexp {^\s*srcs:\s*net:(\S+)\s+net:(\S+)} $line -> first second]} continue
        lappend names $first $second
    }
    close $file
    lsort -unique $names
}

set rerouted [nets_in_violation $::env(REPORTS_DIR)/7_droute_drc.rpt]
puts "nets in violation: [llength $rerouted]"
if {[llength $rerouted]} {
    global_route -start_incremental
    foreach name $rerouted {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/8_route_eco_drc.rpt \
        -bottom_routing_layer M2 -top_routing_layer [rule_layer $::env(DESIGN_NAME) top] -verbose 1
}

# ------------------------------------------------------------------------------
# Repair of what routing left
# ------------------------------------------------------------------------------
# A repair followed by a reroute of the touched nets lost 28 to 80 ps of setup
# on this top, so each round of repair is kept only where it gains (run
# record 9).
source $::env(ROUTE_REPAIR_HOOK)
repair_routed_design $routed_hold_margin $routed_setup_margin [rule_layer $::env(DESIGN_NAME) top]

save_stage 8_route_eco

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage 8_route_eco
