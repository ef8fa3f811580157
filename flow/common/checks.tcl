# ==============================================================================
# checks.tcl               Stage checks that stop the flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Every endpoint, input and output must be timed, and every register clocked.
# Inputs named as asynchronous are bounded by a maximum delay instead of an
# input delay.
proc check_constraints {{asynchronous_inputs {}}} {
    with_output_to_variable messages {
        check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -loops
    }
    with_output_to_variable inputs { check_setup -verbose -no_input_delay }
    set missing {}
    foreach line [split $inputs \n] {
        if {[regexp {^\s+(\S+)$} $line -> port] && $port ni $asynchronous_inputs} { lappend missing $port }
    }
    if {[string trim $messages] ne "" || [llength $missing]} {
        puts $messages
        if {[llength $missing]} { puts "inputs without delay: $missing" }
        error "constraints leave paths untimed"
    }
    puts "constraints: every endpoint timed"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Each block instance must be fixed inside the core, on the manufacturing
# grid, in an allowed orientation, and clear of every other block.
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni $orientations} {
            lappend faults "$name stands in [$inst getOrient]"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} continue
            set them [$other getBBox]
            if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
                [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "illegal macros:\n[join $faults \n]"
    }
    puts "macros: [llength $macros] legal"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
# Every supply pin must sit on a supply net, and each supply net must form one
# connected grid.
proc check_supplies {nets} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial] || [$net getName] ni $nets} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] supply pins unconnected, such as [lrange $faults 0 9]"
    }
    # A top level has no supply pins, since bumps feed it.
    foreach net $nets {
        if {[[ord::get_db_block] findBTerm $net] eq "NULL"} {
            check_power_grid -net $net -dont_require_terminals
        } else {
            check_power_grid -net $net
        }
    }
    puts "supplies: every supply pin connected, grid of $nets whole"
}
