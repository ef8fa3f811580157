# ==============================================================================
# droute.tcl               Top level detailed route
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 6_groute
apply_routing_rules $::env(DESIGN_NAME)
set ::clock_tree_built 1
read_constraints

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
detailed_route -output_drc $::env(REPORTS_DIR)/7_droute_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer [rule_layer $::env(DESIGN_NAME) top] -verbose 1

# The database is written before extraction, which drops the router's patches.
save_stage 7_droute

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage 7_droute
