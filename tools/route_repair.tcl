# ==============================================================================
# route_repair.tcl         Timing and limit repair on routed layouts
# ==============================================================================

# Rounds of repair, rerouting and extraction, each taken back where it loses.
# A plain repair and reroute of the top lost up to 80 ps of setup.
proc repair_routed_design {hold_margin setup_margin top_layer} {
    repair_routed_timing -rounds 3 -hold_margin $hold_margin -setup_margin $setup_margin \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
        -design_args [list -slew_margin 10 -cap_margin 10] \
        -route_args [list -bottom_routing_layer M2 -top_routing_layer $top_layer \
                         -output_drc $::env(REPORTS_DIR)/8_route_eco_drc.rpt]
}
