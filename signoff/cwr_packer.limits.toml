# cwr_packer: the specification's limits for the packer partition

kind = "block"
kit  = "asap7"

# ceiling: twice the planned 20,000 cells
cells = 40000

[limits]
# 2% per rail in all, shared with the top level
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 3.5 }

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

# outline at 53% starting utilization for the netlist with a 16-entry
# ingress FIFO and the shared descriptor store, SRAM halos counted inside
# the core only: 122.112 x 158.976 um, 53 x 69 grid units
[[goal]]
figure = "die_area_um2"
max    = 19413
