# ==============================================================================
# cwr.toml : sign-off configuration of the top level
# ==============================================================================

include = "signoff/cwr.limits.toml"
design  = "designs/cwr.json"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/model/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "cwr_reset_sync"
text   = ["test_mode ?"]
reason = "test_mode is 0 in functional operation; the scan shift simulation drives the bypass"

# ------------------------------------------------------------------------------
# Layout views, for the integrator to finish
# ------------------------------------------------------------------------------

[[macro]]
name = "cwr_packer"
lef  = "build/cwr_packer/abstract/cwr_packer.lef"
gds  = "build/cwr_packer/final/cwr_packer.gds"
lib  = { slow = "build/cwr_packer/abstract/cwr_packer.lib" }

[files]
synth = "build/cwr/synth/cwr.v"
def   = "build/cwr/final/cwr.def"
gds   = "build/cwr/final/cwr.gds"

# ------------------------------------------------------------------------------
# Modes and port budgets
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cwr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cwr_shift.sdc"]

# Test controls and scan data are static in functional operation
[[timing.port]]
name     = "scan_en"
modes    = ["func"]
input_ns = [0.0, 0.048828125]

[[timing.port]]
name     = "test_mode"
modes    = ["func"]
input_ns = [0.0, 0.048828125]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.09765625]
output_ns = [0.0, 0.09765625]

[[timing.port]]
name      = "cfg_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 2.0
