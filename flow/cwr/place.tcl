# ==============================================================================
# place.tcl                Top level placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 2_pdn
apply_routing_rules $::env(DESIGN_NAME)
apply_padding_rule

# ------------------------------------------------------------------------------
# Global placement and scan stitching
# ------------------------------------------------------------------------------
# The top's own chains take the scan ports that do not pass to a partition.
global_placement -timing_driven -routability_driven -density $place_density
stitch_scan_chains $scan_chain_limit
global_placement -incremental -timing_driven -routability_driven -density $place_density
save_stage 3_1_global

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# A second round after legalization takes up what the first left on paths
# that legalization moved.
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_placement
check_constraints $asynchronous_inputs
check_macros R0
check_supplies $supply_nets
report_stage 3_place

save_stage 3_place
