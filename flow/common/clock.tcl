# ==============================================================================
# clock.tcl                SRAM clock pins and clock trunk nets
# ==============================================================================

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops that talk to them. Their clock pins are taken off the
# net before the tree is built and hung on the register tree afterwards.
proc detach_macro_clocks {pin} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend detached [list $inst [$iterm getNet]]
        $iterm disconnect
    }
    return $detached
}

# Names of the nets that the tree's buffers drive from a root net, the root
# included. Clock gates end the search, so no SRAM is hung behind an enable.
proc tree_nets {root} {
    set found [dict create [$root getName] $root]
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![string match BUF* [$master getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set next [$output getNet]
                if {![dict exists $found [$next getName]]} {
                    dict set found [$next getName] $next
                    lappend pending $next
                }
            }
        }
    }
    return $found
}

# Each pin gets a leaf buffer of its own, a copy of the one that clocks the
# nearest register on the same tree and driven from the same net, so that the
# SRAM is clocked with that register. Hung on the register's leaf net itself,
# the pin's 25 fF doubled the net's load and its slew.
proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc attach_macro_clocks {detached pin} {
    set block [ord::get_db_block]
    set count 0
    foreach entry $detached {
        lassign $entry inst root
        set tree [tree_nets $root]
        set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
        set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
        set best ""
        set best_distance 0
        foreach cell [$block getInsts] {
            set clock [$cell findITerm CLK]
            if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$cell getMaster] isBlock]} continue
            if {![string match SDFH* [[$cell getMaster] getName]] && ![string match DFF* [[$cell getMaster] getName]]} continue
            if {![dict exists $tree [[$clock getNet] getName]]} continue
            lassign [$cell getLocation] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [$clock getNet]
                set best_distance $distance
            }
        }
        set clock_pin [$inst findITerm $pin]
        set driver [expr {$best eq "" ? "" : [leaf_driver $best]}]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            $clock_pin connect [expr {$best eq "" ? $root : $best}]
            puts "[$inst getName]/$pin on [[$clock_pin getNet] getName]"
            continue
        }

        set leaf [$driver getInst]
        set feed ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set feed [$iterm getNet] }
        }
        set name clkbuf_macro_$count
        set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
        set net [odb::dbNet_create $block clknet_macro_$count]
        $net setSigType CLOCK
        lassign [$clock_pin getAvgXY] found px py
        $buffer setLocation [expr {$found ? $px : $x}] [expr {$found ? $py : $y}]
        $buffer setPlacementStatus PLACED
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $feed }
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        $clock_pin connect $net
        incr count
        puts "[$inst getName]/$pin on $name, a copy of [$leaf getName] from [$feed getName]"
    }
    global_connect
}

# ------------------------------------------------------------------------------
# Trunk nets
# ------------------------------------------------------------------------------
# A clock net is above the leaf level when each of its loads drives a clock
# net in turn.
proc clock_trunk_nets {} {
    set clock_nets [sta::find_all_clk_nets]
    set clock_drivers {}
    foreach net $clock_nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { dict set clock_drivers [[$iterm getInst] getName] 1 }
        }
    }
    set trunk_nets {}
    foreach net $clock_nets {
        set loads 0
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            if {![dict exists $clock_drivers [[$iterm getInst] getName]]} { incr sinks }
        }
        if {$loads && !$sinks} { lappend trunk_nets [$net getName] }
    }
    return $trunk_nets
}
