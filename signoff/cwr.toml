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
lib.slow    = "build/cwr_packer/abstract/cwr_packer_slow.lib"
lib.typical = "build/cwr_packer/abstract/cwr_packer_typical.lib"
lib.fast    = "build/cwr_packer/abstract/cwr_packer_fast.lib"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps every flop for a scan flop and stitches the chains by location"

[files]
synth = "build/cwr/synth/cwr.v"
def   = "build/cwr/final/cwr.def"
gds   = "build/cwr/final/cwr.gds"

[power]
# Feed points of the bumps, from the top's grid stage: five on the M9 strap
# under each 16 um pad, each rail's bumps 40 um apart in both directions.
sources.VDD = [
    ["M9", 11.080, 4.680], ["M9", 11.080, 7.880], ["M9", 11.080, 11.080], ["M9", 11.080, 14.280], ["M9", 11.080, 17.480],
    ["M9", 51.080, 4.680], ["M9", 51.080, 7.880], ["M9", 51.080, 11.080], ["M9", 51.080, 14.280], ["M9", 51.080, 17.480],
    ["M9", 91.080, 4.680], ["M9", 91.080, 7.880], ["M9", 91.080, 11.080], ["M9", 91.080, 14.280], ["M9", 91.080, 17.480],
    ["M9", 131.080, 4.680], ["M9", 131.080, 7.880], ["M9", 131.080, 11.080], ["M9", 131.080, 14.280], ["M9", 131.080, 17.480],
    ["M9", 171.080, 4.680], ["M9", 171.080, 7.880], ["M9", 171.080, 11.080], ["M9", 171.080, 14.280], ["M9", 171.080, 17.480],
    ["M9", 211.080, 4.680], ["M9", 211.080, 7.880], ["M9", 211.080, 11.080], ["M9", 211.080, 14.280], ["M9", 211.080, 17.480],
    ["M9", 251.080, 4.680], ["M9", 251.080, 7.880], ["M9", 251.080, 11.080], ["M9", 251.080, 14.280], ["M9", 251.080, 17.480],
    ["M9", 291.080, 4.680], ["M9", 291.080, 7.880], ["M9", 291.080, 11.080], ["M9", 291.080, 14.280], ["M9", 291.080, 17.480],
    ["M9", 331.080, 4.680], ["M9", 331.080, 7.880], ["M9", 331.080, 11.080], ["M9", 331.080, 14.280], ["M9", 331.080, 17.480],
    ["M9", 371.080, 4.680], ["M9", 371.080, 7.880], ["M9", 371.080, 11.080], ["M9", 371.080, 14.280], ["M9", 371.080, 17.480],
    ["M9", 411.080, 4.680], ["M9", 411.080, 7.880], ["M9", 411.080, 11.080], ["M9", 411.080, 14.280], ["M9", 411.080, 17.480],
    ["M9", 451.080, 4.680], ["M9", 451.080, 7.880], ["M9", 451.080, 11.080], ["M9", 451.080, 14.280], ["M9", 451.080, 17.480],
    ["M9", 491.080, 4.680], ["M9", 491.080, 7.880], ["M9", 491.080, 11.080], ["M9", 491.080, 14.280], ["M9", 491.080, 17.480],
    ["M9", 531.080, 4.680], ["M9", 531.080, 7.880], ["M9", 531.080, 11.080], ["M9", 531.080, 14.280], ["M9", 531.080, 17.480],
    ["M9", 571.080, 4.680], ["M9", 571.080, 7.880], ["M9", 571.080, 11.080], ["M9", 571.080, 14.280], ["M9", 571.080, 17.480],
    ["M9", 11.080, 44.680], ["M9", 11.080, 47.880], ["M9", 11.080, 51.080], ["M9", 11.080, 54.280], ["M9", 11.080, 57.480],
    ["M9", 51.080, 44.680], ["M9", 51.080, 47.880], ["M9", 51.080, 51.080], ["M9", 51.080, 54.280], ["M9", 51.080, 57.480],
    ["M9", 91.080, 44.680], ["M9", 91.080, 47.880], ["M9", 91.080, 51.080], ["M9", 91.080, 54.280], ["M9", 91.080, 57.480],
    ["M9", 131.080, 44.680], ["M9", 131.080, 47.880], ["M9", 131.080, 51.080], ["M9", 131.080, 54.280], ["M9", 131.080, 57.480],
    ["M9", 171.080, 44.680], ["M9", 171.080, 47.880], ["M9", 171.080, 51.080], ["M9", 171.080, 54.280], ["M9", 171.080, 57.480],
    ["M9", 211.080, 44.680], ["M9", 211.080, 47.880], ["M9", 211.080, 51.080], ["M9", 211.080, 54.280], ["M9", 211.080, 57.480],
    ["M9", 251.080, 44.680], ["M9", 251.080, 47.880], ["M9", 251.080, 51.080], ["M9", 251.080, 54.280], ["M9", 251.080, 57.480],
    ["M9", 291.080, 44.680], ["M9", 291.080, 47.880], ["M9", 291.080, 51.080], ["M9", 291.080, 54.280], ["M9", 291.080, 57.480],
    ["M9", 331.080, 44.680], ["M9", 331.080, 47.880], ["M9", 331.080, 51.080], ["M9", 331.080, 54.280], ["M9", 331.080, 57.480],
    ["M9", 371.080, 44.680], ["M9", 371.080, 47.880], ["M9", 371.080, 51.080], ["M9", 371.080, 54.280], ["M9", 371.080, 57.480],
    ["M9", 411.080, 44.680], ["M9", 411.080, 47.880], ["M9", 411.080, 51.080], ["M9", 411.080, 54.280], ["M9", 411.080, 57.480],
    ["M9", 451.080, 44.680], ["M9", 451.080, 47.880], ["M9", 451.080, 51.080], ["M9", 451.080, 54.280], ["M9", 451.080, 57.480],
    ["M9", 491.080, 44.680], ["M9", 491.080, 47.880], ["M9", 491.080, 51.080], ["M9", 491.080, 54.280], ["M9", 491.080, 57.480],
    ["M9", 531.080, 44.680], ["M9", 531.080, 47.880], ["M9", 531.080, 51.080], ["M9", 531.080, 54.280], ["M9", 531.080, 57.480],
    ["M9", 571.080, 44.680], ["M9", 571.080, 47.880], ["M9", 571.080, 51.080], ["M9", 571.080, 54.280], ["M9", 571.080, 57.480],
    ["M9", 11.080, 84.680], ["M9", 11.080, 87.880], ["M9", 11.080, 91.080], ["M9", 11.080, 94.280], ["M9", 11.080, 97.480],
    ["M9", 51.080, 84.680], ["M9", 51.080, 87.880], ["M9", 51.080, 91.080], ["M9", 51.080, 94.280], ["M9", 51.080, 97.480],
    ["M9", 91.080, 84.680], ["M9", 91.080, 87.880], ["M9", 91.080, 91.080], ["M9", 91.080, 94.280], ["M9", 91.080, 97.480],
    ["M9", 131.080, 84.680], ["M9", 131.080, 87.880], ["M9", 131.080, 91.080], ["M9", 131.080, 94.280], ["M9", 131.080, 97.480],
    ["M9", 171.080, 84.680], ["M9", 171.080, 87.880], ["M9", 171.080, 91.080], ["M9", 171.080, 94.280], ["M9", 171.080, 97.480],
    ["M9", 211.080, 84.680], ["M9", 211.080, 87.880], ["M9", 211.080, 91.080], ["M9", 211.080, 94.280], ["M9", 211.080, 97.480],
    ["M9", 251.080, 84.680], ["M9", 251.080, 87.880], ["M9", 251.080, 91.080], ["M9", 251.080, 94.280], ["M9", 251.080, 97.480],
    ["M9", 291.080, 84.680], ["M9", 291.080, 87.880], ["M9", 291.080, 91.080], ["M9", 291.080, 94.280], ["M9", 291.080, 97.480],
    ["M9", 331.080, 84.680], ["M9", 331.080, 87.880], ["M9", 331.080, 91.080], ["M9", 331.080, 94.280], ["M9", 331.080, 97.480],
    ["M9", 371.080, 84.680], ["M9", 371.080, 87.880], ["M9", 371.080, 91.080], ["M9", 371.080, 94.280], ["M9", 371.080, 97.480],
    ["M9", 411.080, 84.680], ["M9", 411.080, 87.880], ["M9", 411.080, 91.080], ["M9", 411.080, 94.280], ["M9", 411.080, 97.480],
    ["M9", 451.080, 84.680], ["M9", 451.080, 87.880], ["M9", 451.080, 91.080], ["M9", 451.080, 94.280], ["M9", 451.080, 97.480],
    ["M9", 491.080, 84.680], ["M9", 491.080, 87.880], ["M9", 491.080, 91.080], ["M9", 491.080, 94.280], ["M9", 491.080, 97.480],
    ["M9", 531.080, 84.680], ["M9", 531.080, 87.880], ["M9", 531.080, 91.080], ["M9", 531.080, 94.280], ["M9", 531.080, 97.480],
    ["M9", 571.080, 84.680], ["M9", 571.080, 87.880], ["M9", 571.080, 91.080], ["M9", 571.080, 94.280], ["M9", 571.080, 97.480],
    ["M9", 331.080, 124.680], ["M9", 331.080, 127.880], ["M9", 331.080, 131.080], ["M9", 331.080, 134.280], ["M9", 331.080, 137.480],
    ["M9", 371.080, 124.680], ["M9", 371.080, 127.880], ["M9", 371.080, 131.080], ["M9", 371.080, 134.280], ["M9", 371.080, 137.480],
    ["M9", 411.080, 124.680], ["M9", 411.080, 127.880], ["M9", 411.080, 131.080], ["M9", 411.080, 134.280], ["M9", 411.080, 137.480],
    ["M9", 451.080, 124.680], ["M9", 451.080, 127.880], ["M9", 451.080, 131.080], ["M9", 451.080, 134.280], ["M9", 451.080, 137.480],
    ["M9", 491.080, 124.680], ["M9", 491.080, 127.880], ["M9", 491.080, 131.080], ["M9", 491.080, 134.280], ["M9", 491.080, 137.480],
    ["M9", 531.080, 124.680], ["M9", 531.080, 127.880], ["M9", 531.080, 131.080], ["M9", 531.080, 134.280], ["M9", 531.080, 137.480],
    ["M9", 571.080, 124.680], ["M9", 571.080, 127.880], ["M9", 571.080, 131.080], ["M9", 571.080, 134.280], ["M9", 571.080, 137.480],
    ["M9", 331.080, 164.680], ["M9", 331.080, 167.880], ["M9", 331.080, 171.080], ["M9", 331.080, 174.280], ["M9", 331.080, 177.480],
    ["M9", 371.080, 164.680], ["M9", 371.080, 167.880], ["M9", 371.080, 171.080], ["M9", 371.080, 174.280], ["M9", 371.080, 177.480],
    ["M9", 411.080, 164.680], ["M9", 411.080, 167.880], ["M9", 411.080, 171.080], ["M9", 411.080, 174.280], ["M9", 411.080, 177.480],
    ["M9", 451.080, 164.680], ["M9", 451.080, 167.880], ["M9", 451.080, 171.080], ["M9", 451.080, 174.280], ["M9", 451.080, 177.480],
    ["M9", 491.080, 164.680], ["M9", 491.080, 167.880], ["M9", 491.080, 171.080], ["M9", 491.080, 174.280], ["M9", 491.080, 177.480],
    ["M9", 531.080, 164.680], ["M9", 531.080, 167.880], ["M9", 531.080, 171.080], ["M9", 531.080, 174.280], ["M9", 531.080, 177.480],
    ["M9", 571.080, 164.680], ["M9", 571.080, 167.880], ["M9", 571.080, 171.080], ["M9", 571.080, 174.280], ["M9", 571.080, 177.480],
    ["M9", 331.080, 204.680], ["M9", 331.080, 207.880], ["M9", 331.080, 211.080], ["M9", 331.080, 214.280], ["M9", 331.080, 217.480],
    ["M9", 371.080, 204.680], ["M9", 371.080, 207.880], ["M9", 371.080, 211.080], ["M9", 371.080, 214.280], ["M9", 371.080, 217.480],
    ["M9", 411.080, 204.680], ["M9", 411.080, 207.880], ["M9", 411.080, 211.080], ["M9", 411.080, 214.280], ["M9", 411.080, 217.480],
    ["M9", 451.080, 204.680], ["M9", 451.080, 207.880], ["M9", 451.080, 211.080], ["M9", 451.080, 214.280], ["M9", 451.080, 217.480],
    ["M9", 491.080, 204.680], ["M9", 491.080, 207.880], ["M9", 491.080, 211.080], ["M9", 491.080, 214.280], ["M9", 491.080, 217.480],
    ["M9", 531.080, 204.680], ["M9", 531.080, 207.880], ["M9", 531.080, 211.080], ["M9", 531.080, 214.280], ["M9", 531.080, 217.480],
    ["M9", 571.080, 204.680], ["M9", 571.080, 207.880], ["M9", 571.080, 211.080], ["M9", 571.080, 214.280], ["M9", 571.080, 217.480],
]
sources.VSS = [
    ["M9", 31.080, 24.680], ["M9", 31.080, 27.880], ["M9", 31.080, 31.080], ["M9", 31.080, 34.280], ["M9", 31.080, 37.480],
    ["M9", 71.080, 24.680], ["M9", 71.080, 27.880], ["M9", 71.080, 31.080], ["M9", 71.080, 34.280], ["M9", 71.080, 37.480],
    ["M9", 111.080, 24.680], ["M9", 111.080, 27.880], ["M9", 111.080, 31.080], ["M9", 111.080, 34.280], ["M9", 111.080, 37.480],
    ["M9", 151.080, 24.680], ["M9", 151.080, 27.880], ["M9", 151.080, 31.080], ["M9", 151.080, 34.280], ["M9", 151.080, 37.480],
    ["M9", 191.080, 24.680], ["M9", 191.080, 27.880], ["M9", 191.080, 31.080], ["M9", 191.080, 34.280], ["M9", 191.080, 37.480],
    ["M9", 231.080, 24.680], ["M9", 231.080, 27.880], ["M9", 231.080, 31.080], ["M9", 231.080, 34.280], ["M9", 231.080, 37.480],
    ["M9", 271.080, 24.680], ["M9", 271.080, 27.880], ["M9", 271.080, 31.080], ["M9", 271.080, 34.280], ["M9", 271.080, 37.480],
    ["M9", 311.080, 24.680], ["M9", 311.080, 27.880], ["M9", 311.080, 31.080], ["M9", 311.080, 34.280], ["M9", 311.080, 37.480],
    ["M9", 351.080, 24.680], ["M9", 351.080, 27.880], ["M9", 351.080, 31.080], ["M9", 351.080, 34.280], ["M9", 351.080, 37.480],
    ["M9", 391.080, 24.680], ["M9", 391.080, 27.880], ["M9", 391.080, 31.080], ["M9", 391.080, 34.280], ["M9", 391.080, 37.480],
    ["M9", 431.080, 24.680], ["M9", 431.080, 27.880], ["M9", 431.080, 31.080], ["M9", 431.080, 34.280], ["M9", 431.080, 37.480],
    ["M9", 471.080, 24.680], ["M9", 471.080, 27.880], ["M9", 471.080, 31.080], ["M9", 471.080, 34.280], ["M9", 471.080, 37.480],
    ["M9", 511.080, 24.680], ["M9", 511.080, 27.880], ["M9", 511.080, 31.080], ["M9", 511.080, 34.280], ["M9", 511.080, 37.480],
    ["M9", 551.080, 24.680], ["M9", 551.080, 27.880], ["M9", 551.080, 31.080], ["M9", 551.080, 34.280], ["M9", 551.080, 37.480],
    ["M9", 31.080, 64.680], ["M9", 31.080, 67.880], ["M9", 31.080, 71.080], ["M9", 31.080, 74.280], ["M9", 31.080, 77.480],
    ["M9", 71.080, 64.680], ["M9", 71.080, 67.880], ["M9", 71.080, 71.080], ["M9", 71.080, 74.280], ["M9", 71.080, 77.480],
    ["M9", 111.080, 64.680], ["M9", 111.080, 67.880], ["M9", 111.080, 71.080], ["M9", 111.080, 74.280], ["M9", 111.080, 77.480],
    ["M9", 151.080, 64.680], ["M9", 151.080, 67.880], ["M9", 151.080, 71.080], ["M9", 151.080, 74.280], ["M9", 151.080, 77.480],
    ["M9", 191.080, 64.680], ["M9", 191.080, 67.880], ["M9", 191.080, 71.080], ["M9", 191.080, 74.280], ["M9", 191.080, 77.480],
    ["M9", 231.080, 64.680], ["M9", 231.080, 67.880], ["M9", 231.080, 71.080], ["M9", 231.080, 74.280], ["M9", 231.080, 77.480],
    ["M9", 271.080, 64.680], ["M9", 271.080, 67.880], ["M9", 271.080, 71.080], ["M9", 271.080, 74.280], ["M9", 271.080, 77.480],
    ["M9", 311.080, 64.680], ["M9", 311.080, 67.880], ["M9", 311.080, 71.080], ["M9", 311.080, 74.280], ["M9", 311.080, 77.480],
    ["M9", 351.080, 64.680], ["M9", 351.080, 67.880], ["M9", 351.080, 71.080], ["M9", 351.080, 74.280], ["M9", 351.080, 77.480],
    ["M9", 391.080, 64.680], ["M9", 391.080, 67.880], ["M9", 391.080, 71.080], ["M9", 391.080, 74.280], ["M9", 391.080, 77.480],
    ["M9", 431.080, 64.680], ["M9", 431.080, 67.880], ["M9", 431.080, 71.080], ["M9", 431.080, 74.280], ["M9", 431.080, 77.480],
    ["M9", 471.080, 64.680], ["M9", 471.080, 67.880], ["M9", 471.080, 71.080], ["M9", 471.080, 74.280], ["M9", 471.080, 77.480],
    ["M9", 511.080, 64.680], ["M9", 511.080, 67.880], ["M9", 511.080, 71.080], ["M9", 511.080, 74.280], ["M9", 511.080, 77.480],
    ["M9", 551.080, 64.680], ["M9", 551.080, 67.880], ["M9", 551.080, 71.080], ["M9", 551.080, 74.280], ["M9", 551.080, 77.480],
    ["M9", 31.080, 104.680], ["M9", 31.080, 107.880], ["M9", 31.080, 111.080], ["M9", 31.080, 114.280], ["M9", 31.080, 117.480],
    ["M9", 71.080, 104.680], ["M9", 71.080, 107.880], ["M9", 71.080, 111.080], ["M9", 71.080, 114.280], ["M9", 71.080, 117.480],
    ["M9", 111.080, 104.680], ["M9", 111.080, 107.880], ["M9", 111.080, 111.080], ["M9", 111.080, 114.280], ["M9", 111.080, 117.480],
    ["M9", 151.080, 104.680], ["M9", 151.080, 107.880], ["M9", 151.080, 111.080], ["M9", 151.080, 114.280], ["M9", 151.080, 117.480],
    ["M9", 191.080, 104.680], ["M9", 191.080, 107.880], ["M9", 191.080, 111.080], ["M9", 191.080, 114.280], ["M9", 191.080, 117.480],
    ["M9", 231.080, 104.680], ["M9", 231.080, 107.880], ["M9", 231.080, 111.080], ["M9", 231.080, 114.280], ["M9", 231.080, 117.480],
    ["M9", 271.080, 104.680], ["M9", 271.080, 107.880], ["M9", 271.080, 111.080], ["M9", 271.080, 114.280], ["M9", 271.080, 117.480],
    ["M9", 311.080, 104.680], ["M9", 311.080, 107.880], ["M9", 311.080, 111.080], ["M9", 311.080, 114.280], ["M9", 311.080, 117.480],
    ["M9", 351.080, 104.680], ["M9", 351.080, 107.880], ["M9", 351.080, 111.080], ["M9", 351.080, 114.280], ["M9", 351.080, 117.480],
    ["M9", 391.080, 104.680], ["M9", 391.080, 107.880], ["M9", 391.080, 111.080], ["M9", 391.080, 114.280], ["M9", 391.080, 117.480],
    ["M9", 431.080, 104.680], ["M9", 431.080, 107.880], ["M9", 431.080, 111.080], ["M9", 431.080, 114.280], ["M9", 431.080, 117.480],
    ["M9", 471.080, 104.680], ["M9", 471.080, 107.880], ["M9", 471.080, 111.080], ["M9", 471.080, 114.280], ["M9", 471.080, 117.480],
    ["M9", 511.080, 104.680], ["M9", 511.080, 107.880], ["M9", 511.080, 111.080], ["M9", 511.080, 114.280], ["M9", 511.080, 117.480],
    ["M9", 551.080, 104.680], ["M9", 551.080, 107.880], ["M9", 551.080, 111.080], ["M9", 551.080, 114.280], ["M9", 551.080, 117.480],
    ["M9", 351.080, 144.680], ["M9", 351.080, 147.880], ["M9", 351.080, 151.080], ["M9", 351.080, 154.280], ["M9", 351.080, 157.480],
    ["M9", 391.080, 144.680], ["M9", 391.080, 147.880], ["M9", 391.080, 151.080], ["M9", 391.080, 154.280], ["M9", 391.080, 157.480],
    ["M9", 431.080, 144.680], ["M9", 431.080, 147.880], ["M9", 431.080, 151.080], ["M9", 431.080, 154.280], ["M9", 431.080, 157.480],
    ["M9", 471.080, 144.680], ["M9", 471.080, 147.880], ["M9", 471.080, 151.080], ["M9", 471.080, 154.280], ["M9", 471.080, 157.480],
    ["M9", 511.080, 144.680], ["M9", 511.080, 147.880], ["M9", 511.080, 151.080], ["M9", 511.080, 154.280], ["M9", 511.080, 157.480],
    ["M9", 551.080, 144.680], ["M9", 551.080, 147.880], ["M9", 551.080, 151.080], ["M9", 551.080, 154.280], ["M9", 551.080, 157.480],
    ["M9", 351.080, 184.680], ["M9", 351.080, 187.880], ["M9", 351.080, 191.080], ["M9", 351.080, 194.280], ["M9", 351.080, 197.480],
    ["M9", 391.080, 184.680], ["M9", 391.080, 187.880], ["M9", 391.080, 191.080], ["M9", 391.080, 194.280], ["M9", 391.080, 197.480],
    ["M9", 431.080, 184.680], ["M9", 431.080, 187.880], ["M9", 431.080, 191.080], ["M9", 431.080, 194.280], ["M9", 431.080, 197.480],
    ["M9", 471.080, 184.680], ["M9", 471.080, 187.880], ["M9", 471.080, 191.080], ["M9", 471.080, 194.280], ["M9", 471.080, 197.480],
    ["M9", 511.080, 184.680], ["M9", 511.080, 187.880], ["M9", 511.080, 191.080], ["M9", 511.080, 194.280], ["M9", 511.080, 197.480],
    ["M9", 551.080, 184.680], ["M9", 551.080, 187.880], ["M9", 551.080, 191.080], ["M9", 551.080, 194.280], ["M9", 551.080, 197.480],
    ["M9", 351.080, 224.680], ["M9", 351.080, 227.880], ["M9", 351.080, 231.080], ["M9", 351.080, 234.280], ["M9", 351.080, 237.480],
    ["M9", 391.080, 224.680], ["M9", 391.080, 227.880], ["M9", 391.080, 231.080], ["M9", 391.080, 234.280], ["M9", 391.080, 237.480],
    ["M9", 431.080, 224.680], ["M9", 431.080, 227.880], ["M9", 431.080, 231.080], ["M9", 431.080, 234.280], ["M9", 431.080, 237.480],
    ["M9", 471.080, 224.680], ["M9", 471.080, 227.880], ["M9", 471.080, 231.080], ["M9", 471.080, 234.280], ["M9", 471.080, 237.480],
    ["M9", 511.080, 224.680], ["M9", 511.080, 227.880], ["M9", 511.080, 231.080], ["M9", 511.080, 234.280], ["M9", 511.080, 237.480],
    ["M9", 551.080, 224.680], ["M9", 551.080, 227.880], ["M9", 551.080, 231.080], ["M9", 551.080, 234.280], ["M9", 551.080, 237.480],
]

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
