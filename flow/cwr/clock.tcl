# ==============================================================================
# clock.tcl                Top level clock trees
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_place
apply_routing_rules $::env(DESIGN_NAME)
apply_padding_rule

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# The partitions' clock pins are sinks with the insertion delay that their
# timing views state, so the top's flops are balanced against the flops inside
# them. Trunks run on M6 and M7.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -max_skew $clock_skew_limit

# ------------------------------------------------------------------------------
# Constraints against the built trees
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints
set_wire_values
estimate_parasitics -placement
detailed_placement
report_stage 4_clock

save_stage 4_clock
