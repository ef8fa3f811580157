# ==============================================================================
# rules.tcl                Layer and padding rules in the flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Layer plan by level
# ------------------------------------------------------------------------------
# M1 carries cell pins and rails only. Clock nets above the leaf level (those
# that reach no register or macro clock pin) take the two upper routing layers.
set rule_layers {
    cwr_packer { signal M2-M6  clock M5-M6  clock_estimate M5  top M6 }
    cwr        { signal M2-M7  clock M6-M7  clock_estimate M6  top M7 }
}

proc rule_layer {level key} {
    dict get $::rule_layers $level $key
}

proc apply_routing_rules {level} {
    set_routing_layers -signal [rule_layer $level signal] -clock [rule_layer $level clock]
}

# The tree's trunk is estimated on its own layer, since the platform's clock
# wire value (51 ohm/um) is far above that of M5 to M7 (12 to 19 ohm/um).
proc set_rule_wire_values {level} {
    set_wire_rc -clock -layer [rule_layer $level clock_estimate]
}

# ------------------------------------------------------------------------------
# Placement padding
# ------------------------------------------------------------------------------
proc padded_masters_in_use {} {
    source $::env(PLATFORM_DIR)/openRoad/padded_masters.tcl
    set in_use {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getName] in $padded_masters} { lappend in_use [$master getName] }
        }
    }
    return $in_use
}

proc apply_padding_rule {} {
    set_placement_padding -masters [padded_masters_in_use] -left 1 -right 1
}

# ------------------------------------------------------------------------------
# Reserved tracks
# ------------------------------------------------------------------------------
# Centres of the reserved tracks that cross the span from low to high, in um.
proc reserved_track_centres {layer low high} {
    source $::env(PLATFORM_DIR)/openRoad/track_reserve.tcl
    foreach {name axis first period} $track_reserve {
        if {$name ne $layer} continue
        set centres {}
        set index [expr {int(ceil(($low - $first) / $period))}]
        for {set centre [expr {$first + $index * $period}]} {$centre <= $high} {set centre [expr {$centre + $period}]} {
            lappend centres $centre
        }
        return $centres
    }
    return {}
}
