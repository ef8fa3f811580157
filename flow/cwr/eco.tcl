# ==============================================================================
# eco.tcl                  Top level timing repair after the trees
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 4_clock
apply_routing_rules $::env(DESIGN_NAME)
apply_padding_rule
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Setup, then hold
# ------------------------------------------------------------------------------
repair_timing -setup

# Hold repair may use the delay cells, which the platform bars with its weak
# cells; they take far fewer buffers at the SRAM inputs.
unset_dont_use {HB*}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

check_placement
check_constraints $asynchronous_inputs
report_stage 5_eco

save_stage 5_eco
