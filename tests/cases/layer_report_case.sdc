# ==============================================================================
# layer_report_case.sdc    Clock of the layer report's bad layouts
# ==============================================================================

create_clock -name clk -period 976.5625 [get_ports clk]
