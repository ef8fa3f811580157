# ==============================================================================
# cwr_func_case.sdc        Top level, functional mode for sign-off
# ==============================================================================
# Read after cwr_func.sdc. The flow leaves the test controls free so that shift
# paths get hold repair; in functional operation both are held low.

# Functional operation holds the scan enable and test mode low
set_case_analysis 0 [get_ports {scan_en test_mode}]
