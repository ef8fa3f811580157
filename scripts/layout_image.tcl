# ==============================================================================
# layout_image.tcl         Picture of a level's final layout
# ==============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# Fill hides the cells, and the supply wires and lower routing layers hide the
# macros and the upper layers, which carry the clock trunks. Dense layers also
# make the file large, so only the level's two top routing layers are drawn.
set options {Nets/Power false Nets/Ground false {Instances/Physical/Fill cell} false}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V0 V1 V2 V3 V4 V5 V6 V7} {
    if {$layer ni $::env(IMAGE_LAYERS)} { lappend options Layers/$layer false }
}
save_image -width $::env(IMAGE_WIDTH) {*}[concat {*}[lmap {control value} $options { list -display_option [list $control $value] }]] \
    $::env(IMAGE_PNG)
