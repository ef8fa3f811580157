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
