# ==============================================================================
# handoff_sdc_dropped_delay.sed : partition SDC with one input delay dropped
# ==============================================================================
# The maximum input delay of xb_valid goes, which moves no worst slack, so the
# read-back check must fail on the port left without it.

/^set_input_delay .* -max .*\[get_ports {xb_valid}\]$/d
