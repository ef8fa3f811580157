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

[files]
synth = "build/cwr_packer/synth/cwr_packer.v"
def   = "build/cwr_packer/final/cwr_packer.def"
gds   = "build/cwr_packer/final/cwr_packer.gds"
