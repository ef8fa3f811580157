# ==============================================================================
# clock.tcl                Packer partition clock tree
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_place
apply_routing_rules $::env(DESIGN_NAME)
apply_padding_rule

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
# BUFx12 trunks on M5 and M6, skew bounded so that the tree does not spend it
# on timing, with room left in the 100 ps budget for the top. The buffers are
# LVT, since the partition's latency counts into the 600 ps insertion budget
# through the hierarchy, and with RVT buffers the flops of a partition of
# 53 x 69 units took it to 634 ps at SS.
set detached [detach_macro_clocks clk]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew $clock_skew_limit
attach_macro_clocks $detached clk

# ------------------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------------------
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
set_wire_values
estimate_parasitics -placement
detailed_placement
report_stage 4_clock

save_stage 4_clock
