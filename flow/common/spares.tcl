# ==============================================================================
# spares.tcl               Spare cell clusters
# ==============================================================================

# ------------------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------------------
# The kit has no two-input multiplexer, so AO22 with an inverter stands for
# one. Every gate input is tied low, and the two ties split the load.
set spare_suffix _ASAP7_75t_R
set spare_cluster {
    NAND2x1 4
    NOR2x1  4
    INVx2   4
    AND2x2  4
    OR2x2   4
    AO22x1  2
    OA22x2  2
    XOR2x1  1
    SDFHx1  2
}
set spare_tie        TIELOx1
set spare_ties       2
set spare_row_cells  10

proc spare_master {type} {
    set master [[ord::get_db] findMaster ${type}$::spare_suffix]
    if {$master eq "NULL"} { error "no spare master ${type}$::spare_suffix" }
    return $master
}

proc spare_is_flop {master} {
    string match SDFH* [$master getName]
}

# Cell, padding and tie area of the given number of clusters, for sizing.
proc spare_area {clusters} {
    set site [[[ord::get_db] findMaster $::tap_master] getSite]
    set padding [expr {2 * [ord::dbu_to_microns [$site getWidth]] * [ord::dbu_to_microns [$site getHeight]]}]
    set padded [padded_masters_in_use]
    set area [expr {$::spare_ties * [master_area [spare_master $::spare_tie]]}]
    foreach {type count} $::spare_cluster {
        set master [spare_master $type]
        set area [expr {$area + $count * [master_area $master]}]
        if {[$master getName] in $padded} { set area [expr {$area + $count * $padding}] }
    }
    expr {$clusters * $area}
}

# ------------------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------------------
# A cluster is drawn in rows from the row nearest its point, with a site's gap
# each side of every cell for the padding. Gates and ties are dont_touch, so no
# repair removes or resizes them. Flops hang on the functional clock and the
# scan enable, so the stitcher takes them into the chains and the tree builder
# into the tree, and stay free, since a dont_touch flop stops the tree builder.
proc spare_row_at {y} {
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        lassign [$row getOrigin] row_x row_y
        set distance [expr {abs($row_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row] }
    }
    lindex $best 1
}

# The group of the placement region that holds a point, if any. A cluster
# inside a region joins its group, since the legalizer keeps other cells out.
proc spare_group_at {x y} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return [lindex [$region getGroups] 0]
            }
        }
    }
    return ""
}

proc insert_spare_cluster {name x y clock_net enable_net} {
    set block [ord::get_db_block]
    set group [spare_group_at [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
    set site [[[ord::get_db] findMaster $::tap_master] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]

    set ties {}
    for {set index 0} {$index < $::spare_ties} {incr index} {
        set tie [odb::dbInst_create $block [spare_master $::spare_tie] ${name}_tie$index]
        set net [odb::dbNet_create $block ${name}_low$index]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        $tie setDoNotTouch 1
        lappend ties $tie $net
    }

    set cells [lmap {tie net} $ties { set tie }]
    set count 0
    foreach {type number} $::spare_cluster {
        set master [spare_master $type]
        for {set index 0} {$index < $number} {incr index} {
            set inst [odb::dbInst_create $block $master ${name}_[string tolower $type]_$index]
            set low [lindex $ties [expr {2 * ($count % $::spare_ties) + 1}]]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
                switch [[$iterm getMTerm] getName] {
                    CLK     { $iterm connect $clock_net }
                    SE      { $iterm connect $enable_net }
                    SI      { }
                    default { $iterm connect $low }
                }
            }
            if {![spare_is_flop $master]} { $inst setDoNotTouch 1 }
            lappend cells $inst
            incr count
        }
    }

    foreach {tie net} $ties { $net setDoNotTouch 1 }
    if {$group ne ""} {
        foreach inst $cells { $group addInst $inst }
    }

    set first_row [spare_row_at [ord::microns_to_dbu $y]]
    lassign [$first_row getOrigin] row_x row_y
    set start_x [expr {[ord::microns_to_dbu $x] / $site_width * $site_width}]
    set cursor $start_x
    set in_row 0
    set row $first_row
    foreach inst $cells {
        if {$in_row == $::spare_row_cells} {
            set row [spare_row_at [expr {$row_y + $row_height}]]
            lassign [$row getOrigin] row_x row_y
            set cursor $start_x
            set in_row 0
        }
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {$cursor + $site_width}] $row_y
        $inst setPlacementStatus FIRM
        set cursor [expr {$cursor + [[$inst getMaster] getWidth] + 2 * $site_width}]
        incr in_row
    }
    return [llength $cells]
}

# Clusters are named spare_NN, in the order of their points.
proc insert_spare_clusters {points clock_port enable_port} {
    set clock_net [port_net $clock_port]
    set enable_net [port_net $enable_port]
    set cells 0
    set index 0
    foreach point $points {
        lassign $point x y
        incr cells [insert_spare_cluster [format spare_%02d $index] $x $y $clock_net $enable_net]
        puts [format "spare cluster %2d at %8.3f %8.3f" $index $x $y]
        incr index
    }
    puts "spare cells: $cells in $index clusters"
    global_connect
    apply_padding_rule
}

proc spare_insts {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set inst
    }
}

# Clusters hold their places through incremental global placement, and are
# legalized with the rest afterwards.
proc hold_spares {} {
    foreach inst [spare_insts] { $inst setPlacementStatus FIRM }
}

proc release_spares {} {
    foreach inst [spare_insts] { $inst setPlacementStatus PLACED }
}

# Points of a grid of columns by rows, each in the middle of its cell.
proc spare_grid {x0 y0 x1 y1 columns rows} {
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
                                 [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
        }
    }
    return $points
}
