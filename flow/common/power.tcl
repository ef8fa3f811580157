# ==============================================================================
# power.tcl                Supply straps on the free tracks of M6 and M7
# ==============================================================================

# ------------------------------------------------------------------------------
# Straps between reserved tracks
# ------------------------------------------------------------------------------
# The grid generator places no via on a strap of minimum width, and a wider
# strap would break spacing to a wire on the reserved track beside it. These
# straps are therefore one track wide, drawn here on free tracks, and joined to
# the straps below with the technology's single-cut via.
proc supply_wire {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] { return $swire }
    return [odb::dbSWire_create $net ROUTED]
}

# Straps of one net on one layer at the given centres (um), spanning low to
# high (um) along the layer's direction.
proc draw_track_straps {net_name layer centres low high} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set half [expr {[$tech_layer getWidth] / 2}]
    set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
    set swire [supply_wire $net_name]
    set from [ord::microns_to_dbu $low]
    set to   [ord::microns_to_dbu $high]
    set boxes {}
    foreach centre $centres {
        set mid [ord::microns_to_dbu $centre]
        if {$horizontal} {
            lappend boxes [odb::dbSBox_create $swire $tech_layer $from [expr {$mid - $half}] $to [expr {$mid + $half}] STRIPE]
        } else {
            lappend boxes [odb::dbSBox_create $swire $tech_layer [expr {$mid - $half}] $from [expr {$mid + $half}] $to STRIPE]
        }
    }
    return $boxes
}

# A single-cut via wherever a new strap crosses a strap of the same net on the
# layer below.
proc join_straps_below {net_name layer lower_layer via_name} {
    join_shapes $net_name [strap_shapes $net_name $layer] [strap_shapes $net_name $lower_layer] $via_name 1000
}

# The straps become the block's supply pins.
proc pin_straps {net_name boxes} {
    set block [ord::get_db_block]
    set port [$block findBTerm $net_name]
    if {$port eq "NULL"} {
        set port [odb::dbBTerm_create [$block findNet $net_name] $net_name]
        $port setSigType [[$block findNet $net_name] getSigType]
        $port setIoType INOUT
    }
    foreach box $boxes {
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
    }
}

# Centres of free tracks for a pair of supply straps in every period: power on
# the first free track of a reserve group, ground on the third.
proc strap_pair_centres {layer low high period} {
    source $::env(PLATFORM_DIR)/openRoad/track_reserve.tcl
    foreach {name axis reserved group} $track_reserve {
        if {$name ne $layer} continue
        set pitch [expr {$group / 4.0}]
        set first [expr {$reserved + $pitch}]
        set start [expr {$first + ceil(($low - $first) / $period) * $period}]
        set power {}
        set ground {}
        for {set centre $start} {$centre + 2 * $pitch <= $high} {set centre [expr {$centre + $period}]} {
            lappend power  [format %.3f $centre]
            lappend ground [format %.3f [expr {$centre + 2 * $pitch}]]
        }
        return [list $power $ground]
    }
    error "no reserve on $layer"
}

# ------------------------------------------------------------------------------
# Supply pins of hardened blocks
# ------------------------------------------------------------------------------
# Pin shapes of a net on one layer over every block instance, in design
# coordinates; blocks stand in R0.
proc block_supply_shapes {net_name layer} {
    set shapes {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        if {[$inst getOrient] ne "R0"} { error "[$inst getName] is not in R0" }
        lassign [$inst getOrigin] x y
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne $net_name} continue
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] ne $layer} continue
                    lappend shapes [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                                         [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                }
            }
        }
    }
    return $shapes
}

# Boxes of a net's own straps on one layer, as {xMin yMin xMax yMax}.
proc strap_shapes {net_name layer} {
    set shapes {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

# Vias of one kind at every crossing of two shape lists, spread over the
# overlap at the given pitch (um) in each direction, at least one. Each via's
# metal must lie inside both shapes, since a via that overhangs the end of a
# strap leaves a shape that is not a rectangle, so a crossing too small for it
# gets none.
proc via_reach {via layer} {
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
            return [list [expr {max(-[$box xMin], [$box xMax])}] [expr {max(-[$box yMin], [$box yMax])}]]
        }
    }
    return {0 0}
}

proc join_shapes {net_name upper lower via_name pitch} {
    set via [[ord::get_db_tech] findVia $via_name]
    lassign [via_reach $via [$via getTopLayer]]    upper_x upper_y
    lassign [via_reach $via [$via getBottomLayer]] lower_x lower_y
    set swire [supply_wire $net_name]
    set step [ord::microns_to_dbu $pitch]
    set count 0
    foreach top $upper {
        lassign $top tx0 ty0 tx1 ty1
        foreach bottom $lower {
            lassign $bottom bx0 by0 bx1 by1
            if {max($tx0, $bx0) >= min($tx1, $bx1) || max($ty0, $by0) >= min($ty1, $by1)} continue
            set x0 [expr {max($tx0 + $upper_x, $bx0 + $lower_x)}]
            set x1 [expr {min($tx1 - $upper_x, $bx1 - $lower_x)}]
            set y0 [expr {max($ty0 + $upper_y, $by0 + $lower_y)}]
            set y1 [expr {min($ty1 - $upper_y, $by1 - $lower_y)}]
            if {$x0 > $x1 || $y0 > $y1} continue
            set columns [expr {max(1, ($x1 - $x0) / $step)}]
            set rows    [expr {max(1, ($y1 - $y0) / $step)}]
            for {set column 0} {$column < $columns} {incr column} {
                for {set row 0} {$row < $rows} {incr row} {
                    set x [expr {$x0 + ($x1 - $x0) * (2 * $column + 1) / (2 * $columns)}]
                    set y [expr {$y0 + ($y1 - $y0) * (2 * $row + 1) / (2 * $rows)}]
                    odb::dbSBox_create $swire $via $x $y STRIPE
                    incr count
                }
            }
        }
    }
    return $count
}

# Straps of one net as explicit segments {low high centre} in um.
proc draw_strap_segments {net_name layer width segments} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set half [expr {[ord::microns_to_dbu $width] / 2}]
    set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
    set swire [supply_wire $net_name]
    foreach segment $segments {
        lassign [lmap value $segment { ord::microns_to_dbu $value }] low high mid
        if {$horizontal} {
            odb::dbSBox_create $swire $tech_layer $low [expr {$mid - $half}] $high [expr {$mid + $half}] STRIPE
        } else {
            odb::dbSBox_create $swire $tech_layer [expr {$mid - $half}] $low [expr {$mid + $half}] $high STRIPE
        }
    }
}

# ------------------------------------------------------------------------------
# Reserve groups and via arrays
# ------------------------------------------------------------------------------
# Centres of one reserve group, the three free tracks between two reserved
# ones, in every period; group 0 follows the first reserved track.
proc reserve_group_centres {layer group low high period} {
    source $::env(PLATFORM_DIR)/openRoad/track_reserve.tcl
    foreach {name axis reserved size} $track_reserve {
        if {$name ne $layer} continue
        set first [expr {$reserved + ($group + 0.5) * $size}]
        set start [expr {$first + ceil(($low - $first) / $period) * $period}]
        set centres {}
        for {set centre $start} {$centre + $size / 2 <= $high} {set centre [expr {$centre + $period}]} {
            lappend centres [format %.3f $centre]
        }
        return $centres
    }
    error "no reserve on $layer"
}

# Vias at a fixed pitch (um), one value or {x y}, centred on every crossing of
# two shape lists. Unlike join_shapes the pitch is kept exact, because an even
# spread over a narrow crossing can set cuts closer than the deck allows.
proc join_arrays {net_name upper lower via_name pitch} {
    set via [[ord::get_db_tech] findVia $via_name]
    lassign [via_reach $via [$via getTopLayer]]    upper_x upper_y
    lassign [via_reach $via [$via getBottomLayer]] lower_x lower_y
    set swire [supply_wire $net_name]
    lassign [lmap value [lrange [concat $pitch $pitch] 0 1] { ord::microns_to_dbu $value }] step_x step_y
    set count 0
    foreach top $upper {
        lassign $top tx0 ty0 tx1 ty1
        foreach bottom $lower {
            lassign $bottom bx0 by0 bx1 by1
            if {max($tx0, $bx0) >= min($tx1, $bx1) || max($ty0, $by0) >= min($ty1, $by1)} continue
            set x0 [expr {max($tx0 + $upper_x, $bx0 + $lower_x)}]
            set x1 [expr {min($tx1 - $upper_x, $bx1 - $lower_x)}]
            set y0 [expr {max($ty0 + $upper_y, $by0 + $lower_y)}]
            set y1 [expr {min($ty1 - $upper_y, $by1 - $lower_y)}]
            if {$x0 > $x1 || $y0 > $y1} continue
            set columns [expr {($x1 - $x0) / $step_x + 1}]
            set rows    [expr {($y1 - $y0) / $step_y + 1}]
            set first_x [expr {($x0 + $x1 - ($columns - 1) * $step_x) / 2}]
            set first_y [expr {($y0 + $y1 - ($rows - 1) * $step_y) / 2}]
            for {set column 0} {$column < $columns} {incr column} {
                for {set row 0} {$row < $rows} {incr row} {
                    odb::dbSBox_create $swire $via [expr {$first_x + $column * $step_x}] [expr {$first_y + $row * $step_y}] STRIPE
                    incr count
                }
            }
        }
    }
    return $count
}
