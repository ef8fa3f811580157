# ==============================================================================
# utilization.tcl          Standard cell utilization of one level
# ==============================================================================

set level $::env(DESIGN_NAME)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow $level setup.tcl]

set input $::env(UTILIZATION_INPUT)
if {![file isfile $input]} { error "no file $input" }
if {[string match *.def $input]} {
    read_physical_views
    read_def $input
} else {
    read_db $input
}

set block [ord::get_db_block]
set report [open $::env(REPORT_FILE) w]
set failures 0

proc line {text} {
    if {[string match FAIL* $text]} { incr ::failures }
    puts $text
    puts $::report $text
}

proc um {value} { ord::dbu_to_microns $value }

# SRAMs in the partition and partitions in the top, each with its halo.
if {$level eq "cwr_packer"} {
    set macro_master $sram_master
    set macro_count  5
    set halo         $sram_halo
} else {
    set macro_master $partition_master
    set macro_count  6
    set halo         $partition_halo
}

# ------------------------------------------------------------------------------
# Standard cells
# ------------------------------------------------------------------------------
# Fillers and taps are left out by their LEF class.
set cells 0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[$master getName] eq $macro_master} { lappend macros $inst }
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# ------------------------------------------------------------------------------
# Core less macros and halos
# ------------------------------------------------------------------------------
# The database keeps the core's bounding box, snapped to the rows. An L loses
# its notch from that box, grown by the core margin on its two inner edges.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set die [$block getDieArea]
set points [lsort -unique [[$block getDieAreaPolygon] getPoints]]
set xs [list [$die xMin] [$die xMax]]
set ys [list [$die yMin] [$die yMax]]
if {[llength $points] == 6} {
    foreach point $points {
        lassign $point x y
        if {$x ni $xs && $y ni $ys} { set inner $point }
    }
    foreach x $xs {
        foreach y $ys {
            if {[list $x $y] ni $points} { set outer [list $x $y] }
        }
    }
    lassign $inner inner_x inner_y
    lassign $outer outer_x outer_y
    set margin [ord::microns_to_dbu $core_margin]
    if {$outer_x < $inner_x} {
        set notch_width [expr {$inner_x + $margin - [$core xMin]}]
    } else {
        set notch_width [expr {[$core xMax] - ($inner_x - $margin)}]
    }
    if {$outer_y < $inner_y} {
        set notch_height [expr {$inner_y + $margin - [$core yMin]}]
    } else {
        set notch_height [expr {[$core yMax] - ($inner_y - $margin)}]
    }
    set core_area [expr {$core_area - [um $notch_width] * [um $notch_height]}]
} elseif {[llength $points] != 4} {
    line "FAIL core of $level: outline of [llength $points] corners"
}

# Halos count only inside the core, and once where two of them overlap.
set reach [ord::microns_to_dbu $halo]
set halo_boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend halo_boxes [list [expr {max([$box xMin] - $reach, [$core xMin])}] [expr {max([$box yMin] - $reach, [$core yMin])}] \
                             [expr {min([$box xMax] + $reach, [$core xMax])}] [expr {min([$box yMax] + $reach, [$core yMax])}]]
}
set keepout 0.0
foreach box $halo_boxes {
    lassign $box x0 y0 x1 y1
    set keepout [expr {$keepout + [um [expr {max(0, $x1 - $x0)}]] * [um [expr {max(0, $y1 - $y0)}]]}]
}
for {set first 0} {$first < [llength $halo_boxes]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $halo_boxes]} {incr second} {
        lassign [lindex $halo_boxes $first] ax0 ay0 ax1 ay1
        lassign [lindex $halo_boxes $second] bx0 by0 bx1 by1
        set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {$overlap_x > 0 && $overlap_y > 0} {
            set keepout [expr {$keepout - [um $overlap_x] * [um $overlap_y]}]
        }
    }
}
if {[llength $macros] != $macro_count} {
    line "FAIL macros of $level: [llength $macros] of $macro_master, not $macro_count"
}
set free [expr {$core_area - $keepout}]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
line [format "     %-30s %6d cells, %9.1f um2" "standard cells of $level" $cells $cell_area]
line [format "     %-30s %9.1f um2, core %.1f less %d x %s with %g um halos, %.1f" "free core of $level" \
    $free $core_area [llength $macros] $macro_master $halo $keepout]
if {!$cells || $free <= 0} {
    line "FAIL utilization of $level: no figure"
} else {
    line [format "     %-30s %6.1f%%" "utilization of $level" [expr {100.0 * $cell_area / $free}]]
}
close $report

if {$failures} { error "$failures utilization figures of $level failed" }
