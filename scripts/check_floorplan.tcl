# ==============================================================================
# check_floorplan.tcl      Placed design against the floorplan and scan targets
# ==============================================================================
# Reads a floorplan or placed DEF of either level with the flow's own settings,
# prints one PASS or FAIL line per target, and stops with an error on any
# failure.

set level $::env(DESIGN_NAME)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow $level setup.tcl]

read_physical_views
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set failures 0

proc result {name faults {detail ""}} {
    if {[llength $faults]} {
        incr ::failures
        puts "FAIL $name: [llength $faults] faults, such as [join [lrange $faults 0 4] {; }]"
    } else {
        puts "PASS $name $detail"
    }
}

proc um {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }

proc block_insts {} {
    lmap inst [[ord::get_db_block] getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }
}

proc pin_boxes {port} {
    set boxes {}
    foreach pin [$port getBPins] { foreach box [$pin getBoxes] { lappend boxes $box } }
    return $boxes
}

proc signal_ports {patterns} {
    set ports {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern [$port getName]]} { lappend ports $port; break }
        }
    }
    return $ports
}

set die [$block getDieArea]
set die_width  [$die xMax]
set die_height [$die yMax]

# A floorplan has its standard cells still unplaced.
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]] &&
        [$inst getPlacementStatus] ne "NONE"} { set placed 1; break }
}

# ------------------------------------------------------------------------------
# Layer rules
# ------------------------------------------------------------------------------
set top_layer [rule_layer $level top]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set expected_top [dict get {cwr_packer M6 cwr M7} $level]
set faults {}
if {$top_layer ne $expected_top} { lappend faults "the rules route $level up to $top_layer, not $expected_top" }
if {![string match *-$top_layer [rule_layer $level signal]]} { lappend faults "signal layers [rule_layer $level signal] do not end at $top_layer" }
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach box [pin_boxes $port] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend faults "[$port getName] on [[$box getTechLayer] getName]" }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach layer [lmap shape [$wire getShapes] { [$shape getTechLayer] getName }] {
        if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} { lappend faults "[$net getName] on $layer" }
    }
}
result "signal routing within M1 to $top_layer" $faults

set faults {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$level eq "cwr_packer" && $layer in {M7 M8 M9}} { lappend faults "[$net getName] on $layer" }
        }
    }
}
if {$level eq "cwr_packer"} {
    foreach net {VDD VSS} {
        set port [$block findBTerm $net]
        if {$port eq "NULL"} { lappend faults "no $net pin"; continue }
        foreach box [pin_boxes $port] {
            if {[[$box getTechLayer] getName] ne $supply_pin_layer} { lappend faults "$net pin on [[$box getTechLayer] getName]" }
        }
    }
}
result "supply layers" $faults

# Reserved tracks: no supply shape of this level may cover a reserved track
# centre on M6 or M7.
set faults {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lassign [$box getViaXY] via_x via_y
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set shapes [lmap shape [$via getBoxes] {
                    if {[$shape getTechLayer] eq "NULL"} continue
                    set layer [[$shape getTechLayer] getName]
                    if {$layer ni {M6 M7}} continue
                    list $layer [expr {[$shape xMin] + $via_x}] [expr {[$shape yMin] + $via_y}] \
                                [expr {[$shape xMax] + $via_x}] [expr {[$shape yMax] + $via_y}]
                }]
            } else {
                set shapes [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
            foreach shape $shapes {
                lassign $shape layer
                if {$layer ni {M6 M7}} continue
                set shape [lrange $shape 1 end]
                lassign $shape x0 y0 x1 y1
                if {$layer eq "M6"} { set low $y0; set high $y1 } else { set low $x0; set high $x1 }
                set centres [reserved_track_centres $layer [um $low] [um $high]]
                foreach centre $centres {
                    if {[dbu $centre] > $low && [dbu $centre] < $high} {
                        lappend faults "[$net getName] $layer at [um $x0],[um $y0]"
                    }
                }
            }
        }
    }
}
result "reserved M6 and M7 tracks free of supply shapes" $faults

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------
if {$level eq "cwr_packer"} {
    set srams [lsort -real -index 1 [lmap inst [block_insts] { list $inst [[$inst getBBox] xMin] }]]
    set srams [lmap entry $srams { lindex $entry 0 }]
    set halo [dbu $sram_halo]

    # Utilization. On the floorplan, before placement, it must be the starting
    # target, counted as the flow sizes the core: cells with their padding and
    # the hold buffers that the SRAM inputs will need. Once placed, repair may
    # add to it, but the rows must keep room for the tree and hold repair.
    set padded [padded_masters_in_use]
    set site [[[ord::get_db] findMaster $tap_master] getSite]
    set pad_area [expr {2 * [um [$site getWidth]] * [um [$site getHeight]]}]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master getName] in $padded} { set cell_area [expr {$cell_area + $pad_area}] }
    }
    set hold_area 0.0
    set buffer [[ord::get_db] findMaster $hold_buffer]
    foreach inst $srams {
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            set hold_area [expr {$hold_area + $hold_buffers_per_pin * [um [$buffer getWidth]] * [um [$buffer getHeight]]}]
        }
    }
    set core [$block getCoreArea]
    # Halos count only inside the core, and once where two of them overlap.
    set halo_boxes {}
    foreach inst $srams {
        set box [$inst getBBox]
        lappend halo_boxes [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
                                 [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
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
    set free [expr {[um [$core getDX]] * [um [$core getDY]] - $keepout}]
    set faults {}
    if {$target_utilization != 0.53} { lappend faults "the flow aims at $target_utilization" }
    if {$placed} {
        set utilization [expr {$cell_area / $free}]
        if {$utilization > 0.70} { lappend faults [format "placed cells fill %.1f%% of the free core" [expr {100 * $utilization}]] }
        result "placed utilization at most 70%" $faults [format "(%.1f%% with padding)" [expr {100 * $utilization}]]
    } else {
        # The outline is sized for its own netlist: its height must be the
        # grid height nearest the 53% target for the derived width, and the
        # starting utilization must come within the grid's rounding of 53%.
        set utilization [expr {($cell_area + $hold_area) / $free}]
        set die [$block getDieArea]
        set core_width [expr {[um [$core getDX]]}]
        set margin [expr {[um [$core yMin]] - [um [$die yMin]]}]
        set best_height ""
        foreach units [list [expr {int(floor(([um [$die getDY]] / $origin_grid) + 1e-6)) - 1}] \
                            [expr {int(floor(([um [$die getDY]] / $origin_grid) + 1e-6))}] \
                            [expr {int(floor(([um [$die getDY]] / $origin_grid) + 1e-6)) + 1}]] {
            set height [expr {$units * $origin_grid}]
            set candidate [expr {$core_width * ($height - 2 * $margin) - $keepout}]
            set miss [expr {abs(($cell_area + $hold_area) / $candidate - 0.53)}]
            if {$best_height eq "" || $miss < $best_miss - 1e-9} {
                set best_height $height
                set best_miss $miss
            }
        }
        if {abs([um [$die getDY]] - $best_height) > 0.001} {
            lappend faults [format "outline height %.3f um, where %.3f um on the grid comes nearer 53%%" [um [$die getDY]] $best_height]
        }
        if {abs($utilization - 0.53) > 0.02} { lappend faults [format "starting utilization %.1f%%" [expr {100 * $utilization}]] }
        result "starting utilization 53% in the outline sized for this netlist" $faults \
            [format "(%.1f%%, %.3f x %.3f um)" [expr {100 * $utilization}] [um [$die getDX]] [um [$die getDY]]]
    }

    # SRAM count, orientation, mirrored pairs and channels.
    set faults {}
    if {[llength $srams] != 5} { lappend faults "[llength $srams] SRAMs, not five" }
    foreach inst $srams {
        if {[$inst getOrient] ni $sram_orientations} { lappend faults "[$inst getName] in [$inst getOrient]" }
    }
    set table [lsearch -all -inline -glob [lmap inst $srams { $inst getName }] $table_sram_pattern]
    if {[llength $table] != 1 || [[$block findInst $table] getOrient] ne "R0"} { lappend faults "capacity table SRAM not found in R0" }
    set buffers [lmap inst $srams { if {[$inst getName] eq $table} continue; set inst }]
    foreach {west east} $buffers {
        if {$east eq ""} break
        if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
            lappend faults "[$west getName] and [$east getName] are no mirrored pair facing each other"
            continue
        }
        set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        if {$channel < 8.0} { lappend faults "pin channel of [format %.2f $channel] um between [$west getName] and [$east getName]" }
    }
    result "SRAM orientation and mirrored pairs" $faults

    # Keep-outs: no standard cell inside an SRAM's halo, and no SRAM inside
    # another's.
    set faults {}
    foreach west [lrange $srams 0 end-1] east [lrange $srams 1 end] {
        set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
        if {$gap < 2 * $halo} { lappend faults [format "%s and %s %.3f um apart" [$west getName] [$east getName] [um $gap]] }
    }
    foreach inst $srams {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $halo}]
        set y0 [expr {[$box yMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set y1 [expr {[$box yMax] + $halo}]
        foreach cell [$block getInsts] {
            if {[[$cell getMaster] isBlock] || [$cell getPlacementStatus] eq "NONE"} continue
            set them [$cell getBBox]
            if {[$them xMin] < $x1 && [$them xMax] > $x0 && [$them yMin] < $y1 && [$them yMax] > $y0} {
                lappend faults "[$cell getName] in the halo of [$inst getName]"
            }
        }
    }
    result "SRAM halos of $sram_halo um clear" $faults

    # Pin sides, and SRAMs clear of the pin edges.
    set lowest_sram [tcl::mathfunc::min {*}[lmap inst $srams { [$inst getBBox] yMin }]]
    set faults {}
    foreach port [signal_ports $south_pin_patterns] {
        foreach box [pin_boxes $port] {
            if {[$box yMin] != 0 || [$box xMax] > $die_width / 2} { lappend faults "[$port getName] at [um [$box xMin]],[um [$box yMin]]" }
        }
        if {![llength [pin_boxes $port]]} { lappend faults "[$port getName] unplaced" }
    }
    result "crossbar, table, clock, reset and scan pins on the west half of the south edge" $faults
    set faults {}
    foreach port [signal_ports $west_pin_patterns] {
        foreach box [pin_boxes $port] {
            if {[$box xMin] != 0 || [$box yMax] > $lowest_sram - $halo} { lappend faults "[$port getName] at [um [$box xMin]],[um [$box yMin]]" }
        }
        if {![llength [pin_boxes $port]]} { lappend faults "[$port getName] unplaced" }
    }
    result "codeword pins on the west edge below the SRAMs" $faults
    # SRAMs stand above every west-edge pin and clear of the south pin edge, and
    # the westmost one leaves its pin channel between itself and the west edge.
    set highest_west_pin 0
    foreach port [signal_ports $west_pin_patterns] {
        foreach box [pin_boxes $port] { set highest_west_pin [expr {max($highest_west_pin, [$box yMax])}] }
    }
    set faults {}
    foreach inst $srams {
        set box [$inst getBBox]
        if {[$box yMin] - $halo < $highest_west_pin} { lappend faults "[$inst getName] beside the codeword pins" }
        if {[$box yMin] - $halo <= [$core yMin]} { lappend faults "[$inst getName] on the south edge" }
        if {[$box xMin] - [$core xMin] < [dbu 8.0]} { lappend faults "[$inst getName] on the west edge" }
    }
    result "SRAMs clear of the pin edges" $faults

    # Outline on the origin grid.
    set grid [dbu $origin_grid]
    set faults {}
    if {$die_width % $grid || $die_height % $grid} { lappend faults "die [um $die_width] x [um $die_height] off the $origin_grid um grid" }
    result "partition outline on the $origin_grid um grid" $faults
}

# ------------------------------------------------------------------------------
# Top level
# ------------------------------------------------------------------------------
if {$level eq "cwr"} {
    set grid [dbu $origin_grid]
    set partitions [block_insts]

    set faults {}
    if {[llength $partitions] != 6} { lappend faults "[llength $partitions] partitions, not six" }
    foreach inst $partitions {
        lassign [$inst getOrigin] x y
        if {[$inst getOrient] ne "R0"} { lappend faults "[$inst getName] in [$inst getOrient]" }
        if {$x % $grid || $y % $grid} { lappend faults "[$inst getName] at [um $x],[um $y]" }
    }
    result "partitions in R0 with origins on the $origin_grid um grid" $faults

    # Over a partition the top draws supply only from M7 up, since the
    # partition's abstract blocks M1 to M6.
    set faults {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                if {[[$box getTechLayer] getRoutingLevel] >= 7} continue
                foreach inst $partitions {
                    set them [$inst getBBox]
                    if {[$box xMin] < [$them xMax] && [$box xMax] > [$them xMin] && [$box yMin] < [$them yMax] && [$box yMax] > [$them yMin]} {
                        lappend faults "[$net getName] [[$box getTechLayer] getName] over [$inst getName]"
                    }
                }
            }
        }
    }
    result "top supply over partitions on M7 to M9 only" $faults

    # The L: six corners, the notch at the north-west, exactly a quarter.
    set points [[$block getDieAreaPolygon] getPoints]
    set faults {}
    set xs [lsort -integer -unique [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
    if {[llength $points] != 6 || [llength $xs] != 3 || [llength $ys] != 3} {
        lappend faults "the die is no L: [llength $points] corners"
        set notch_x 0
        set long_arm 0
    } else {
        lassign $xs left notch_x right
        lassign $ys bottom long_arm top
        if {{0 0} ni $points || [list $right $top] ni $points || [list $notch_x $top] ni $points || [list $left $long_arm] ni $points} {
            lappend faults "the notch is not at the north-west corner"
        }
        set box_area   [expr {wide($right) * $top}]
        set notch_area [expr {wide($notch_x) * ($top - $long_arm)}]
        if {4 * $notch_area != $box_area} {
            lappend faults [format "notch %.3f x %.3f is %.4f of the box" [um $notch_x] [um [expr {$top - $long_arm}]] [expr {double($notch_area) / $box_area}]]
        }
        foreach value [concat $xs $ys] { if {$value % $grid} { lappend faults "corner [um $value] off the grid" } }
    }
    result "L outline with a notch of exactly a quarter" $faults [format "(%.3f x %.3f um)" [um $die_width] [um $die_height]]

    # Channels between partitions.
    set faults {}
    set limit [dbu $channel_limit]
    foreach inst $partitions {
        set box [$inst getBBox]
        foreach other $partitions {
            if {$other eq $inst} continue
            set them [$other getBBox]
            set overlap_y [expr {min([$box yMax], [$them yMax]) - max([$box yMin], [$them yMin])}]
            set overlap_x [expr {min([$box xMax], [$them xMax]) - max([$box xMin], [$them xMin])}]
            if {$overlap_y > 0 && [$them xMin] >= [$box xMax] && [$them xMin] - [$box xMax] > $limit} {
                set nearer 0
                foreach third $partitions {
                    set t [$third getBBox]
                    if {[$t xMin] >= [$box xMax] && [$t xMin] < [$them xMin] && min([$box yMax], [$t yMax]) > max([$box yMin], [$t yMin])} { set nearer 1 }
                }
                if {!$nearer} { lappend faults "[um [expr {[$them xMin] - [$box xMax]}]] um east of [$inst getName]" }
            }
            if {$overlap_x > 0 && [$them yMin] >= [$box yMax] && [$them yMin] - [$box yMax] > $limit} {
                lappend faults "[um [expr {[$them yMin] - [$box yMax]}]] um north of [$inst getName]"
            }
        }
        if {[$box yMin] > $limit && [$box yMin] < $long_arm} { lappend faults "[$inst getName] [um [$box yMin]] um above the south edge" }
    }
    result "channels at most $channel_limit um" $faults

    # Pins.
    set faults {}
    foreach port [signal_ports $scheduler_patterns] {
        foreach box [pin_boxes $port] {
            if {[$box xMin] != 0 || [$box yMax] > $long_arm} { lappend faults "[$port getName] at [um [$box xMin]],[um [$box yMin]]" }
        }
    }
    result "scheduler pins on the west edge of the long arm" $faults

    set faults {}
    set first_partition [tcl::mathfunc::min {*}[lmap inst $partitions { [$inst getBBox] xMin }]]
    foreach {patterns low high name} [list $register_patterns 0 $first_partition register \
                                           $test_patterns 0 $die_width test \
                                           $core_clock_patterns [expr {$notch_x - [dbu 8]}] [expr {$notch_x + [dbu 8]}] clock] {
        foreach port [signal_ports $patterns] {
            foreach box [pin_boxes $port] {
                if {[$box yMin] != 0 || [$box xMin] < $low || [$box xMax] > $high} { lappend faults "$name pin [$port getName] at [um [$box xMin]],[um [$box yMin]]" }
            }
        }
    }
    result "register, test, clock and reset pins on the south edge" $faults

    # Codeword pins on the notch's inner edges, channel by channel in order.
    set faults {}
    set previous {}
    for {set channel 0} {$channel < 6} {incr channel} {
        foreach port [signal_ports [list cw${channel}_*]] {
            foreach box [pin_boxes $port] {
                set on_south [expr {[$box yMax] == $long_arm && [$box xMax] <= $notch_x}]
                set on_east  [expr {[$box xMin] == $notch_x && [$box yMin] >= $long_arm}]
                if {($channel < 3 && !$on_south) || ($channel >= 3 && !$on_east)} {
                    lappend faults "[$port getName] at [um [$box xMin]],[um [$box yMin]]"
                }
            }
        }
        set places [lmap port [signal_ports [list cw${channel}_*]] {
            set box [lindex [pin_boxes $port] 0]
            expr {$channel < 3 ? [$box xMin] : [$box yMin]}
        }]
        if {[llength $places]} {
            set range [list [tcl::mathfunc::min {*}$places] [tcl::mathfunc::max {*}$places]]
            if {$previous ne "" && $channel != 3 && [lindex $range 0] <= [lindex $previous 1]} { lappend faults "channel $channel is out of the encoder order" }
            set previous $range
        }
    }
    foreach box [pin_boxes [$block findBTerm $strobe_port]] {
        if {[$box yMax] != $long_arm || [$box xMax] > $notch_x || [$box xMin] < $notch_x - [dbu 4]} { lappend faults "$strobe_port away from the inner corner" }
    }
    result "codeword pins and strobe on the notch in encoder order" $faults
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Each chain is traced from its scan input through SI and QN to its scan
# output, and every flop on it must take its clock from the same port.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return "?"
}

proc loads_through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            lappend loads {*}[loads_through_buffers [[$inst findITerm Y] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    foreach port [$net getBTerms] { lappend loads $port }
    return $loads
}

set faults {}
set chains 0
set stitched 0
set longest 0
foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set length 0
    set sources {}
    set visited {}
    while 1 {
        set next ""
        foreach load [loads_through_buffers $net] {
            if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SI"} { set next [$load getInst] }
        }
        if {$next eq "" || [dict exists $visited $next]} break
        dict set visited $next 1
        incr length
        lappend sources [clock_source $next]
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    if {$length == 0} continue
    incr chains
    incr stitched $length
    set longest [expr {max($longest, $length)}]
    if {$length > $scan_chain_limit} { lappend faults "chain $index holds $length flops" }
    if {[llength [lsort -unique $sources]] != 1} { lappend faults "chain $index mixes clocks [lsort -unique $sources]" }
    set ends [lmap load [loads_through_buffers $net] { if {![string match *dbBTerm* $load]} continue; $load getName }]
    if {"scan_out\[$index\]" ni $ends} { lappend faults "chain $index does not end at scan_out\[$index\]" }
}
set scan_flops [llength [lmap inst [$block getInsts] { if {![string match SDFH* [[$inst getMaster] getName]]} continue; set inst }]]
if {$placed && $stitched != $scan_flops} { lappend faults "$stitched of $scan_flops scan flops on chains" }
if {$placed} {
    result "scan chains of at most $scan_chain_limit flops, one clock each" $faults "($chains chains, $stitched flops, longest $longest)"
} else {
    result "scan chains, stitched after global placement" $faults "($scan_flops scan flops not yet stitched)"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$failures} { error "$failures floorplan targets missed" }
puts "floorplan check of $level passed"
