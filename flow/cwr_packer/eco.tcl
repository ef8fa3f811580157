# ==============================================================================
# eco.tcl                  Packer partition timing repair after the tree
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
# Hold is repaired with margin for the flat timing of the top, where a
# partition's hold reads a few ps worse than alone; the SRAM inputs take most.
repair_timing -setup

# Hold repair may use the delay cells, which the platform bars with its weak
# cells; they take far fewer buffers at the SRAM inputs.
unset_dont_use {HB*}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

check_placement
check_constraints
report_stage 5_eco

save_stage 5_eco
