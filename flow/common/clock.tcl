# ==============================================================================
# clock.tcl                SRAM clock pins around tree synthesis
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

# Each pin joins the leaf net of the nearest register of the same clock net.
proc attach_macro_clocks {detached pin} {
    set block [ord::get_db_block]
    foreach entry $detached {
        lassign $entry inst root
        lassign [[$inst getBBox] xMin] x
        set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
        set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
        set best ""
        set best_distance 0
        foreach cell [$block getInsts] {
            set clock [$cell findITerm CLK]
            if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$cell getMaster] isBlock]} continue
            if {![string match SDFH* [[$cell getMaster] getName]] && ![string match DFF* [[$cell getMaster] getName]]} continue
            lassign [$cell getLocation] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [$clock getNet]
                set best_distance $distance
            }
        }
        if {$best eq ""} { set best $root }
        [$inst findITerm $pin] connect $best
        puts "[$inst getName]/$pin on [$best getName]"
    }
}
