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
# Both are repaired with margin for the flat timing of the top, where a
# partition's paths read a few ps worse than alone: 7.9 ps of setup on the
# egress's offer registers in release 1.3. The SRAM inputs take most of hold.
repair_timing -setup -setup_margin $setup_margin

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
