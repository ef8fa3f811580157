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
# Vertical. Over each partition a reserve group holds two one-track straps of
# its rail, on the group's outer free tracks, with one V6 cut on each at every
# pin. A strap as wide as the group (0.16 um) would need 0.072 um beside it,
# which a wire on the reserved track next to it can't keep, so the reserve
# would be lost to chip routing. The middle track stays free, and straps stand
# only over the partitions' pins, which span their cores. The power group
# covers the middle of the partitions' pins, 1.143 um past a grid line, where
# the sign-off solver feeds them. The top logic and channels, whose cells draw
# about 1% of the current, keep one strap of each rail a period.
#
# The entry straps, in the groups beside the power and ground groups, are drawn
# by clock.tcl after placement. Drawn here, they took M7 tracks that placement
# reads over the partitions, which crowded the south channel's mouth and left
# slew misses.
set landing_offsets   {-0.064 0.064}
set power_group       3
set ground_group      4
set landing_cut_pitch 0.08

set block_boxes [lmap box $partition_boxes { lmap value $box sign {-1 -1 1 1} { expr {$value - $sign * $partition_halo} } }]
set crosswise_boxes [lmap box $block_boxes { lassign $box x0 y0 x1 y1; list $y0 $x0 $y1 $x1 }]

set wide_power  [reserve_group_centres M7 $power_group  $core_left $core_right $origin_grid]
set wide_ground [reserve_group_centres M7 $ground_group $core_left $core_right $origin_grid]
lassign [strap_pair_centres M7 $core_left $core_right $origin_grid] narrow_power narrow_ground
foreach net {VDD VSS} wide [list $wide_power $wide_ground] narrow [list $narrow_power $narrow_ground] {
    set wide_segments {}
    foreach x $wide {
        foreach box $block_boxes {
            lassign $box x0 y0 x1 y1
            foreach offset $landing_offsets {
                set track [expr {$x + $offset}]
                if {$track - 0.016 >= $x0 + $core_margin && $track + 0.016 <= $x1 - $core_margin} {
                    lappend wide_segments [list $y0 $y1 $track]
                }
            }
        }
    }
    set narrow_segments {}
    foreach x $narrow {
        foreach span [open_spans $x $core_bottom [column_top $x] $crosswise_boxes] {
            lassign $span low high
            if {$high - $low > 1.0} { lappend narrow_segments [list $low $high $x] }
        }
    }
    draw_strap_segments $net M7 0.032 $wide_segments
    draw_strap_segments $net M7 0.032 $narrow_segments
    set upper [strap_shapes $net M7]
    set to_top  [join_arrays $net $upper [strap_shapes $net M6] VIA67 $landing_cut_pitch]
    set to_pins [join_arrays $net $upper [block_supply_shapes $net M6] VIA67 $landing_cut_pitch]
    puts "$net: [llength $wide_segments] M7 straps over partitions and [llength $narrow_segments] elsewhere, $to_top vias to top M6, $to_pins vias to partition pins"
}

# ------------------------------------------------------------------------------
# M8 and M9 mesh
# ------------------------------------------------------------------------------
# M8 carries the partitions' current sideways, from the M7 straps at their pin
# middles to the M9 straps under the bumps, and held about half of the worst
# entry's drop (design plan, section 7.5). Each rail's straps stand one per
# two M6 rows (4.608 um), so that no M7 run from a partition pin to an M8
# strap of its rail exceeds one row. The ground straps lie midway between the
# power straps, 2.304 um from each, and not over a ground row, so that both
# gaps are equal: at 1.296 um the straps keep 1.008 um apart, over the 1.0 um
# that the layer asks of straps wider than 1.0 um. Over the ground rows they
# would stand 2.176 um from one neighbour and could be 1.152 um wide.
set row_width     1.296
set row_cut_pitch {0.08 0.16}

lassign [strap_pair_centres M6 $core_bottom $core_top $origin_grid] power_rows ground_rows
foreach net {VDD VSS} phase {0 1} {
    set segments {}
    foreach {even odd} $power_rows {
        set y [expr {$phase ? $even + $origin_grid : $even}]
        if {$y - $row_width / 2 < $core_bottom || $y + $row_width / 2 > $core_top} continue
        lappend segments [list [row_start $y] $core_right $y]
    }
    draw_strap_segments $net M8 $row_width $segments
    set to_m7 [join_arrays $net [strap_shapes $net M8] [strap_shapes $net M7] VIA78 $row_cut_pitch]
    puts "$net: [llength $segments] M8 straps, $to_m7 vias to M7"
}

# M9 straps of each rail stand seven to a bump pitch, one of them under each
# bump column of the rail, and the rails interleave at 20 um, an odd multiple
# of the half pitch. At 1.8 um they keep 1.05 um apart and stay under the
# 1.805 um width that would call for two cuts a via.
set column_width     1.8
set column_count     7
set column_cut_pitch 0.4

foreach net {VDD VSS} phase {0 1} {
    set first [expr {$core_left + $bump_pitch / 4 + $phase * $bump_pitch / 2}]
    set first [expr {$first - ceil(($first - $core_left) / $bump_pitch) * $bump_pitch}]
    set segments {}
    for {set base $first} {$base < $core_right} {set base [expr {$base + $bump_pitch}]} {
        for {set k 0} {$k < $column_count} {incr k} {
            set x [expr {round(($base + $k * $bump_pitch / $column_count) * 250) / 250.0}]
            if {$x - $column_width / 2 < $core_left || $x + $column_width / 2 > $core_right} continue
            lappend segments [list $core_bottom [column_top $x] $x]
        }
    }
    draw_strap_segments $net M9 $column_width $segments
    set to_m8 [join_arrays $net [strap_shapes $net M9] [strap_shapes $net M8] VIA89 $column_cut_pitch]
    puts "$net: [llength $segments] M9 straps, $to_m8 vias to M8"
}

# ------------------------------------------------------------------------------
# Bump sources
# ------------------------------------------------------------------------------
# Each rail's bumps stand one bump pitch apart in both directions, the rails
# 20 um apart, at every centre inside the L. A bump's pad lands on every M9
# strap of its rail whose width lies within the pad, three of the seven in a
# bump pitch, and feeds each at five points along the strap.
set sources [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $sources "\[power.sources\]"
foreach net {VDD VSS} phase {0 1} {
    set columns [strap_shapes $net M9]
    set points {}
    set count 0
    for {set y [expr {$core_bottom + $bump_pitch / 4 + $phase * $bump_pitch / 2}]} {$y < $core_top - 1} {set y [expr {$y + $bump_pitch}]} {
        for {set x [expr {$core_left + $bump_pitch / 4 + $phase * $bump_pitch / 2}]} {$x < $core_right - 1} {set x [expr {$x + $bump_pitch}]} {
            if {$x < [row_start $y] || $y > [column_top $x]} continue
            set landed {}
            foreach shape $columns {
                lassign [lmap value $shape { ord::dbu_to_microns $value }] x0 y0 x1 y1
                if {$x0 < $x - $bump_pad / 2 || $x1 > $x + $bump_pad / 2 || $y0 > $y || $y1 < $y} continue
                lappend landed [list [expr {($x0 + $x1) / 2}] $y0 $y1]
            }
            if {![llength $landed]} { error "no M9 $net strap under the bump at $x $y" }
            incr count
            foreach column $landed {
                lassign $column strap_x low high
                foreach offset [list [expr {-$bump_pad * 0.4}] [expr {-$bump_pad * 0.2}] 0 [expr {$bump_pad * 0.2}] [expr {$bump_pad * 0.4}]] {
                    set point_y [expr {$y + $offset}]
                    if {$point_y > $low && $point_y < $high} {
                        lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                    }
                }
            }
        }
    }
    puts $sources "$net = \[[join $points {, }]\]"
    puts "$net: $count bumps, [llength $points] source points"
}
close $sources

save_stage 2_pdn
