# ==============================================================================
# cwr_packer.toml : sign-off configuration of the packer partition
# ==============================================================================

include = "signoff/cwr_packer.limits.toml"
design  = "designs/cwr_packer.json"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/model/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
# Layout views, for the integrator to finish
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps every flop for a scan flop and stitches the chains by location"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition's reset is a plain pipeline register of the top's synchronized reset, which already follows test_mode at the top; the pin stays so that every partition has the test ports of the plan"

[[allow]]
what   = "unread_input"
names  = ["xb_eop"]
reason = "the partition ends a frame by the length field of its header, which the top has already reconciled with tlast; the end bit stays on the crossbar link as a spare delimiter that costs no logic"

[files]
synth = "build/cwr_packer/synth/cwr_packer.v"
def   = "build/cwr_packer/final/cwr_packer.def"
gds   = "build/cwr_packer/final/cwr_packer.gds"

# ------------------------------------------------------------------------------
# Modes and port budgets
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cwr_packer_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cwr_packer_shift.sdc"]

# Test controls: 45% of the period outside for the tree across the L
[[timing.port]]
name     = "scan_en"
modes    = ["func"]
input_ns = [0.0, 0.439453125]

[[timing.port]]
name     = "test_mode"
modes    = ["func"]
input_ns = [0.0, 0.439453125]

# Every other pin: 60% of the period outside for the channel wire and the top
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.5859375]
output_ns = [0.0, 0.5859375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0
