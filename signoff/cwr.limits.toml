# cwr: the specification's limits for the top level

kind = "block"
kit  = "asap7"

# ceiling: twice the planned 16,000 cells of the top level itself
cells = 32000

[limits]
# 2% per rail in all, shared with the partitions
ir_drop_pct = 1.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# core clock
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.9765625
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# register clock, asynchronous to the core clock
[[timing.clock]]
name           = "cfg_clk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.3, 0.3]

# scheduler ports
[[timing.port]]
name      = "s*_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.39]
output_ns = [0.0, 0.39]

# symbol strobe
[[timing.port]]
name     = "sym_strobe"
modes    = ["func"]
input_ns = [0.0, 0.5]

# codeword ports
[[timing.port]]
name      = "cw*"
modes     = ["func"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]

# register port
[[timing.port]]
name      = "cfg_req"
modes     = ["func"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "cfg_we"
modes     = ["func"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "cfg_addr*"
modes     = ["func"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "cfg_wdata*"
modes     = ["func"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "cfg_ack"
modes     = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "cfg_rdata*"
modes     = ["func"]
output_ns = [0.0, 5.0]

# sustained workload of the top-level testbench
[[goal]]
figure = "bench_ingress_beats_per_cycle"
min    = 4.0

# the smallest L around six 53 x 69 unit partitions: a 594.432 x 364.032 um
# box, 258 x 158 grid units, notch a quarter of it
[[goal]]
figure = "die_area_um2"
max    = 216393
