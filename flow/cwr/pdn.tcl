# ==============================================================================
# pdn.tcl                  Top level power grid and bump sources
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 1_floorplan

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Rails and M5 straps for the top logic
# ------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The core is an L: its extent in y at a given x, and in x at a given y.
set core_box [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core_box xMin]]
set core_right  [ord::dbu_to_microns [$core_box xMax]]
set core_bottom [ord::dbu_to_microns [$core_box yMin]]
set core_top    [ord::dbu_to_microns [$core_box yMax]]
set die_points  [lmap point [[$block getDieAreaPolygon] getPoints] { lmap value $point { ord::dbu_to_microns $value } }]
set notch_x [tcl::mathfunc::min {*}[lmap point $die_points { lassign $point x y; expr {$y == [ord::dbu_to_microns [[$block getDieArea] yMax]] ? $x : 1e9} }]]
set long_arm_top [expr {[tcl::mathfunc::max {*}[lmap point $die_points { lassign $point x y; expr {$x == 0 ? $y : 0} }]] - $core_margin}]

proc column_top {x} {
    expr {$x < $::notch_x + $::core_margin ? $::long_arm_top : $::core_top}
}
proc row_start {y} {
    expr {$y > $::long_arm_top ? $::notch_x + $::core_margin : $::core_left}
}

# Partition extents with their halo, for cutting the top's own M6 straps.
set partition_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend partition_boxes [list [expr {[ord::dbu_to_microns [$box xMin]] - $partition_halo}] \
                                  [expr {[ord::dbu_to_microns [$box yMin]] - $partition_halo}] \
                                  [expr {[ord::dbu_to_microns [$box xMax]] + $partition_halo}] \
                                  [expr {[ord::dbu_to_microns [$box yMax]] + $partition_halo}]]
}

# Pieces of a horizontal line at y from low to high that lie outside the boxes.
proc open_spans {y low high boxes} {
    set spans [list [list $low $high]]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$y < $y0 || $y > $y1} continue
        set next {}
        foreach span $spans {
            lassign $span a b
            if {$x1 <= $a || $x0 >= $b} { lappend next $span; continue }
            if {$x0 > $a} { lappend next [list $a $x0] }
            if {$x1 < $b} { lappend next [list $x1 $b] }
        }
        set spans $next
    }
    return $spans
}

# ------------------------------------------------------------------------------
# M6 straps in the top logic and channels
# ------------------------------------------------------------------------------
# As in the partitions: one track wide, on free tracks, every 2.304 um, and cut
# clear of the partitions, whose own M6 straps are their supply pins.
lassign [strap_pair_centres M6 $core_bottom $core_top $origin_grid] power_rows ground_rows
foreach net {VDD VSS} rows [list $power_rows $ground_rows] {
    set segments {}
    foreach y $rows {
        foreach span [open_spans $y [row_start $y] $core_right $partition_boxes] {
            lassign $span low high
            if {$high - $low > 1.0} { lappend segments [list $low $high $y] }
        }
    }
    draw_strap_segments $net M6 0.032 $segments
    puts "$net: [llength $segments] M6 segments, [join_straps_below $net M6 M5 VIA56] vias to M5"
}

# ------------------------------------------------------------------------------
# M7 landing straps
# ------------------------------------------------------------------------------
# Vertical, one track wide on free tracks, over the whole L; they land on the
# top's M6 straps and on the partitions' M6 supply pins.
lassign [strap_pair_centres M7 $core_left $core_right $origin_grid] power_columns ground_columns
foreach net {VDD VSS} columns [list $power_columns $ground_columns] {
    set segments [lmap x $columns { list $core_bottom [column_top $x] $x }]
    draw_strap_segments $net M7 0.032 $segments
    set upper [strap_shapes $net M7]
    set to_top  [join_shapes $net $upper [strap_shapes $net M6] VIA67 1000]
    set to_pins [join_shapes $net $upper [block_supply_shapes $net M6] VIA67 1000]
    puts "$net: [llength $segments] M7 straps, $to_top vias to top M6, $to_pins vias to partition pins"
}

# ------------------------------------------------------------------------------
# M8 and M9 mesh
# ------------------------------------------------------------------------------
# Power and ground alternate every half bump pitch, so that each rail has a
# strap under every bump of its own on both layers.
set mesh_width 1.6
set half_pitch [expr {$bump_pitch / 2}]

foreach net {VDD VSS} phase {0 1} {
    set rows {}
    for {set y [expr {$core_bottom + $half_pitch / 2 + $phase * $half_pitch}]} {$y < $core_top - 1} {set y [expr {$y + $bump_pitch}]} {
        lappend rows [list [row_start $y] $core_right $y]
    }
    set columns {}
    for {set x [expr {$core_left + $half_pitch / 2 + $phase * $half_pitch}]} {$x < $core_right - 1} {set x [expr {$x + $bump_pitch}]} {
        lappend columns [list $core_bottom [column_top $x] $x]
    }
    draw_strap_segments $net M8 $mesh_width $rows
    draw_strap_segments $net M9 $mesh_width $columns
    set to_m7 [join_shapes $net [strap_shapes $net M8] [strap_shapes $net M7] VIA78 0.2]
    set to_m8 [join_shapes $net [strap_shapes $net M9] [strap_shapes $net M8] VIA89 0.4]
    puts "$net: [llength $rows] M8 and [llength $columns] M9 straps, $to_m7 vias to M7, $to_m8 vias M8 to M9"
}

# ------------------------------------------------------------------------------
# Bump sources
# ------------------------------------------------------------------------------
# Bumps of each rail stand where its M8 and M9 straps cross, so each rail's
# bumps are one bump pitch apart in both directions. Each bump feeds the grid at
# five points over its pad on the M9 strap beneath it.
set sources [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $sources "\[power.sources\]"
foreach net {VDD VSS} {
    set points {}
    foreach row [strap_shapes $net M8] {
        set y [ord::dbu_to_microns [expr {([lindex $row 1] + [lindex $row 3]) / 2}]]
        foreach column [strap_shapes $net M9] {
            set x [ord::dbu_to_microns [expr {([lindex $column 0] + [lindex $column 2]) / 2}]]
            if {$x < [ord::dbu_to_microns [lindex $row 0]] || $x > [ord::dbu_to_microns [lindex $row 2]]} continue
            if {$y < [ord::dbu_to_microns [lindex $column 1]] || $y > [ord::dbu_to_microns [lindex $column 3]]} continue
            foreach offset [list [expr {-$bump_pad * 0.4}] [expr {-$bump_pad * 0.2}] 0 [expr {$bump_pad * 0.2}] [expr {$bump_pad * 0.4}]] {
                set point_y [expr {$y + $offset}]
                if {$point_y > [ord::dbu_to_microns [lindex $column 1]] && $point_y < [ord::dbu_to_microns [lindex $column 3]]} {
                    lappend points [format {["M9", %.3f, %.3f]} $x $point_y]
                }
            }
        }
    }
    puts $sources "$net = \[[join $points {, }]\]"
    puts "$net: [expr {[llength $points] / 5}] bumps"
}
close $sources

save_stage 2_pdn
