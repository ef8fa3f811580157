# ==============================================================================
# layer_report.tcl         Clock layers, padding and reserved tracks
# ==============================================================================

set level $::env(DESIGN_NAME)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow $level setup.tcl]

if {[string match *.def $::env(REPORT_INPUT)]} {
    read_physical_views
    read_def $::env(REPORT_INPUT)
} else {
    read_db $::env(REPORT_INPUT)
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set report [open $::env(REPORT_FILE) w]
set failures 0

proc result {name count detail examples} {
    set line [expr {$count ? "FAIL" : "PASS"}]
    append line " $name: $count $detail"
    if {$count} { append line ", such as [join [lrange $examples 0 4] {; }]" }
    puts $line
    puts $::report $line
    if {$count} { incr ::failures }
}

proc um {value} { format %.3f [ord::dbu_to_microns $value] }

# ------------------------------------------------------------------------------
# Clock wire by layer
# ------------------------------------------------------------------------------
# The timer finds the clock nets from the level's clocks. A clock net is at the
# leaf level when one of its loads drives no clock net in turn: a register, a
# macro or a partition. Nets that feed only buffers and clock gates are above it.
read_timing_views slow
read_constraints
set clock_nets [sta::find_all_clk_nets]

set clock_drivers {}
foreach net $clock_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set clock_drivers [[$iterm getInst] getName] 1 }
    }
}

proc leaf_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![dict exists $::clock_drivers [[$iterm getInst] getName]]} { return 1 }
    }
    return 0
}

# Clock layers of the level, from the rule script.
lassign [split [rule_layer $level clock] -] lowest highest
set clock_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set number [$layer getRoutingLevel]
    if {$number >= [[$tech findLayer $lowest] getRoutingLevel] && $number <= [[$tech findLayer $highest] getRoutingLevel]} {
        lappend clock_layers [$layer getName]
    }
}

# A piece of wire off the clock layers counts as pin access while it ends
# within the reach below of a pin of its own net, and as routing beyond it. The
# routed partition's farthest access piece ends 5.6 um from its pin.
set pin_reach [ord::microns_to_dbu 6.0]

proc reach_from_pins {net x0 y0 x1 y1} {
    set boxes {}
    foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
    set best ""
    foreach box $boxes {
        set reach [expr {max([$box xMin] - $x0, $x1 - [$box xMax], [$box yMin] - $y0, $y1 - [$box yMax], 0)}]
        if {$best eq "" || $reach < $best} { set best $reach }
    }
    return $best
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set lengths {}
set leaf_nets 0
set off_layer {}
set farthest 0
foreach net $clock_nets {
    set kind [expr {[leaf_net $net] ? "leaf" : "trunk"}]
    if {$kind eq "leaf"} { incr leaf_nets }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set name [[$shape getTechLayer] getName]
        dict incr lengths "$name $kind" [$shape getLength]
        if {$kind eq "leaf" || $name in $clock_layers} continue
        set reach [reach_from_pins $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set farthest [expr {max($farthest, $reach)}]
        if {$reach > $pin_reach} {
            lappend off_layer [list $reach "[$net getName] on $name at ([um [$shape xMin]] [um [$shape yMin]]) ([um [$shape xMax]] [um [$shape yMax]]), [um $reach] um from its pins"]
        }
    }
}
set trunk_nets [expr {[llength $clock_nets] - $leaf_nets}]
if {[llength $clock_nets] == 0 || $trunk_nets == 0} {
    puts "FAIL clock nets: [llength $clock_nets] found, $trunk_nets above the leaf level"
    puts $report "FAIL clock nets: [llength $clock_nets] found, $trunk_nets above the leaf level"
    incr failures
}

set line [format "%-6s %12s %12s" layer "trunk (um)" "leaf (um)"]
puts "clock nets: [llength $clock_nets], $trunk_nets above the leaf level\n$line"
puts $report "clock nets: [llength $clock_nets], $trunk_nets above the leaf level\n$line"
set trunk_total 0
set trunk_on_layers 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    set trunk [expr {[dict exists $lengths "$name trunk"] ? [dict get $lengths "$name trunk"] : 0}]
    set leaf  [expr {[dict exists $lengths "$name leaf"]  ? [dict get $lengths "$name leaf"]  : 0}]
    incr trunk_total $trunk
    if {$name in $clock_layers} { incr trunk_on_layers $trunk }
    if {$trunk == 0 && $leaf == 0} continue
    set line [format "%-6s %12.1f %12.1f" $name [ord::dbu_to_microns $trunk] [ord::dbu_to_microns $leaf]]
    puts $line
    puts $report $line
}
set share [expr {$trunk_total ? 100.0 * $trunk_on_layers / $trunk_total : 0}]
set off_layer [lsort -real -decreasing -index 0 $off_layer]
set examples {}
foreach entry $off_layer { lappend examples [lindex $entry 1] }
result clock_layers [llength $off_layer] \
    "pieces of clock wire above the leaf level off [join $clock_layers { and }] beyond [um $pin_reach] um of a pin (farthest [um $farthest] um, [format %.1f $share]% of that wire on [join $clock_layers { and }])" \
    $examples

# ------------------------------------------------------------------------------
# Padding of cells with five or more signal pins
# ------------------------------------------------------------------------------
# Fill counts as free space; every other cell, taps and macros included, is a
# neighbour.
set padded_masters [padded_masters_in_use]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set rows {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [[$inst getMaster] getHeight]} {
        dict lappend rows $y [list [$box xMin] [$box xMax] $inst]
        if {![[$inst getMaster] isBlock]} break
    }
}

set padded_cells 0
set unpadded {}
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $cells $index] x0 x1 inst
        if {[[$inst getMaster] getName] ni $padded_masters} continue
        incr padded_cells
        set left_gap  [expr {$index > 0 ? $x0 - [lindex $cells $index-1 1] : $site_width}]
        set right_gap [expr {$index < $count - 1 ? [lindex $cells $index+1 0] - $x1 : $site_width}]
        if {$left_gap < $site_width || $right_gap < $site_width} {
            lappend unpadded "[$inst getName] at ([um $x0] [um $y])"
        }
    }
}
result padding [llength $unpadded] "of $padded_cells cells with five or more signal pins lack a site on each side" $unpadded

# ------------------------------------------------------------------------------
# Reserved tracks of M6 and M7
# ------------------------------------------------------------------------------
# A shape is on a reserved track when it overlaps the band of one minimum
# width around the track's centre.
set bands {}
foreach {name axis first period} [rule_track_reserve] {
    set layer [$tech findLayer $name]
    dict set bands $name [list $axis [ord::microns_to_dbu $first] [ord::microns_to_dbu $period] [expr {[$layer getWidth] / 2}]]
}

# Whether the span from low to high across the tracks overlaps a reserved band:
# the first centre above low less half a width is the only one to test.
proc on_reserve {layer_name low high} {
    lassign [dict get $::bands $layer_name] axis first period half
    set index [expr {int(floor(double($low - $half - $first) / $period)) + 1}]
    set centre [expr {$first + $index * $period}]
    expr {$centre - $half < $high}
}

proc check_box {layer_name x0 y0 x1 y1 what} {
    if {![dict exists $::bands $layer_name]} return
    set axis [lindex [dict get $::bands $layer_name] 0]
    set hit [expr {$axis eq "y" ? [on_reserve $layer_name $y0 $y1] : [on_reserve $layer_name $x0 $x1]}]
    if {$hit} {
        dict incr ::reserve_hits $layer_name
        lappend ::reserve_examples "$what on $layer_name at ([um $x0] [um $y0]) ([um $x1] [um $y1])"
    }
}

proc check_via {via x y what} {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        check_box [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $what
    }
}

set reserve_hits {M6 0 M7 0}
set reserve_examples {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                check_via $via $x $y "via of [$net getName]"
            } else {
                check_box [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] "wire of [$net getName]"
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [$box getViaXY] x y
                check_via $via $x $y "supply via of [$net getName]"
            } else {
                check_box [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "supply wire of [$net getName]"
            }
        }
    }
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            check_box [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "pin [$port getName]"
        }
    }
}
set hits [expr {[dict get $reserve_hits M6] + [dict get $reserve_hits M7]}]
result reserved_tracks $hits "shapes on reserved tracks (M6 [dict get $reserve_hits M6], M7 [dict get $reserve_hits M7])" $reserve_examples

close $report
if {$failures} { error "layer report: $failures checks failed" }
