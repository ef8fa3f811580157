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
# Each spare cluster is outlined by a placement blockage, which exists only in
# this session, since the picture can't highlight cells without a display.
# The blockages show where no wiring is drawn, so they get a picture of their own.
set clusters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_\d+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $clusters $cluster]} {
        lassign [dict get $clusters $cluster] x0 y0 x1 y1
        set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                         [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set clusters $cluster $bounds
}
set margin [expr {max([ord::microns_to_dbu 1.0], [[[ord::get_db_block] getDieArea] dx] / 120)}]
dict for {cluster bounds} $clusters {
    lassign $bounds x0 y0 x1 y1
    odb::dbBlockage_create [ord::get_db_block] [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
        [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}
puts "spare clusters outlined: [dict size $clusters]"
save_image -width $::env(IMAGE_WIDTH) {*}[concat {*}[lmap {control value} $options { list -display_option [list $control $value] }]] \
    $::env(IMAGE_PNG)

# A second picture without wiring shows the spare clusters' outlines.
set options {Nets/Power false Nets/Ground false {Instances/Physical/Fill cell} false}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} { lappend options Layers/$layer false }
save_image -width $::env(IMAGE_WIDTH) {*}[concat {*}[lmap {control value} $options { list -display_option [list $control $value] }]] \
    $::env(IMAGE_SPARES_PNG)
