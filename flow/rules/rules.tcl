# ==============================================================================
# rules.tcl                Layer, track and padding rules over stock ASAP7
# ==============================================================================
# Sourced in every layout session after the stock set-up is read. The rules only
# take resources away from the stock set-up, so the kit's decks still apply.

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
# Reserved tracks
# ------------------------------------------------------------------------------
# One track in four on M6 and M7 is left out of the grid, so that neither the
# router nor the grid generator can use it. The reserve repeats every 0.256 um,
# which divides the 2.304 um partition origin grid.
set rule_reserve_period 4
set rule_reserved_index 3

# Layer, preferred axis, stock offset and pitch, and the stock tracks across.
set rule_reserved_layers {
    M7 x 0.016 0.064 {-y_offset 0.016 -y_pitch 0.064}
    M6 y 0.016 0.064 {-x_offset 0.012 -x_pitch 0.048}
}

# Each make_tracks call lays tracks in both directions, taking the LEF's pitch
# for one that it is not given. Every call on M6 and M7 therefore names the
# stock tracks across the preferred direction too, which repeats them harmlessly,
# where a default would put a second grid beside the reserved tracks.
proc rule_track_lines {} {
    set lines {}
    foreach {layer axis offset pitch across} $::rule_reserved_layers {
        for {set index 0} {$index < $::rule_reserve_period} {incr index} {
            if {$index == $::rule_reserved_index} continue
            set start [format %.3f [expr {$offset + $index * $pitch}]]
            set step  [format %.3f [expr {$::rule_reserve_period * $pitch}]]
            lappend lines "make_tracks $layer -${axis}_offset $start -${axis}_pitch $step $across"
        }
    }
    return $lines
}

# Reserved track centres: layer, axis, first centre and period in um.
proc rule_track_reserve {} {
    set entries {}
    foreach {layer axis offset pitch across} $::rule_reserved_layers {
        lappend entries [list $layer $axis [expr {$offset + $::rule_reserved_index * $pitch}] [expr {$::rule_reserve_period * $pitch}]]
    }
    return [concat {*}[lsort -index 0 $entries]]
}

# Lays M6 and M7 again with the reserve, over the stock set-up's tracks.
proc apply_track_rule {} {
    set block [ord::get_db_block]
    foreach {layer axis offset pitch across} $::rule_reserved_layers {
        set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
        if {$grid ne "NULL"} { odb::dbTrackGrid_destroy $grid }
    }
    foreach line [rule_track_lines] { eval $line }
}

# Centres of the reserved tracks that cross the span from low to high, in um.
proc reserved_track_centres {layer low high} {
    foreach {name axis first period} [rule_track_reserve] {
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

# ------------------------------------------------------------------------------
# Placement padding
# ------------------------------------------------------------------------------
# Every core cell with five or more pins other than supplies, scan flops
# included, gets one site of padding on each side.
set rule_padded_pins 5

proc padded_masters_in_use {} {
    set padded {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![string match CORE* [$master getType]]} continue
            set pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { incr pins }
            }
            if {$pins >= $::rule_padded_pins} { lappend padded [$master getName] }
        }
    }
    return $padded
}

proc apply_padding_rule {} {
    set_placement_padding -masters [padded_masters_in_use] -left 1 -right 1
}
