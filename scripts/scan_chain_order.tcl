# ==============================================================================
# scan_chain_order.tcl     Scan chain order from a final netlist
# ==============================================================================

set level $::env(DESIGN_NAME)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow $level setup.tcl]

read_physical_views
read_verilog $::env(NETLIST)
link_design $level

set block [ord::get_db_block]
set order [open $::env(ORDER_FILE) w]
set faults {}

# ------------------------------------------------------------------------------
# Cells on the shift path
# ------------------------------------------------------------------------------
# A cell with one signal input and one output passes shift data on, and an
# inverter turns it over. SDFH flops have QN only, so every flop inverts.
proc signal_terms {inst direction} {
    set terms {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {$direction eq "in" && [$iterm isInputSignal]} { lappend terms $iterm }
        if {$direction eq "out" && [$iterm isOutputSignal]} { lappend terms $iterm }
    }
    return $terms
}

proc repeater {inst} {
    if {[[$inst getMaster] isBlock]} { return 0 }
    expr {[llength [signal_terms $inst in]] == 1 && [llength [signal_terms $inst out]] == 1}
}

proc inverting {inst} {
    string match INV* [[$inst getMaster] getName]
}

# The next stop of the shift path from a net: a scan flop's SI, a block's scan
# input or a scan output port, searched through repeaters. Each is returned
# with the number of inversions on the way.
proc next_stops {net} {
    set stops {}
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inversions
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend stops [list port [$bterm getName] $inversions] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend stops [list flop $inst $inversions]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend stops [list block $iterm $inversions]
            } elseif {[repeater $inst]} {
                set output [lindex [signal_terms $inst out] 0]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$inversions + [inverting $inst]}]]
                }
            }
        }
    }
    return $stops
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
set scan_inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { lappend scan_inputs [list $index $bterm] }
}
set scan_inputs [lsort -integer -index 0 $scan_inputs]
if {[llength $scan_inputs] == 0} { lappend faults "no scan inputs" }

puts $order "# Scan chains of $level, in shift order from each scan input"
puts $order "# Polarity is that of the shifted value at each stop against the scan input."
set on_chain {}
set own_chains 0
set block_chains 0
foreach entry $scan_inputs {
    lassign $entry index port
    set net [$port getNet]
    set inverted 0
    set stops {}
    set end ""
    set flops 0
    while {$end eq ""} {
        set next [next_stops $net]
        if {[llength $next] != 1} {
            lappend faults "scan_in\[$index\]: [llength $next] stops after [llength $stops] on the chain"
            set end fault
            break
        }
        lassign [lindex $next 0] kind object inversions
        set inverted [expr {($inverted + $inversions) % 2}]
        switch $kind {
            port {
                set end $object
            }
            flop {
                set name [$object getName]
                if {[dict exists $on_chain $name]} {
                    lappend faults "scan_in\[$index\]: $name is on a chain twice"
                    set end fault
                    break
                }
                dict set on_chain $name 1
                lappend stops [list $name [expr {$inverted ? "-" : "+"}]]
                incr flops
                set inverted [expr {1 - $inverted}]
                set net [[$object findITerm QN] getNet]
            }
            block {
                set inst [$object getInst]
                set pin [[$object getMTerm] getName]
                lappend stops [list "[$inst getName]/$pin" [expr {$inverted ? "-" : "+"}]]
                set output [$inst findITerm [string map {scan_in scan_out} $pin]]
                set net [$output getNet]
                # The block's own order file gives the polarity through it.
                set inverted 0
            }
        }
        if {$net eq "NULL"} {
            lappend faults "scan_in\[$index\]: chain ends in an unconnected output"
            set end fault
        }
    }
    if {$end eq "fault"} continue
    if {$flops} { incr own_chains } else { incr block_chains }
    puts $order ""
    puts $order "chain scan_in\[$index\] to $end, [llength $stops] [expr {$flops ? "flops" : "block chain"}]"
    set position 0
    foreach stop $stops {
        lassign $stop name polarity
        puts $order [format "  %4d %s %s" $position $polarity $name]
        incr position
    }
    puts $order [format "  %4s %s %s" end [expr {$inverted ? "-" : "+"}] $end]
}

# Every scan flop must be on a chain.
set off_chain {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm SI] eq "NULL"} continue
    if {![dict exists $on_chain [$inst getName]]} { lappend off_chain [$inst getName] }
}
if {[llength $off_chain]} { lappend faults "[llength $off_chain] scan flops on no chain, such as [lrange $off_chain 0 2]" }
close $order

puts "scan chain order: $own_chains chains of flops, $block_chains through blocks, [dict size $on_chain] flops"
if {[llength $faults]} {
    foreach fault $faults { puts "FAIL $fault" }
    error "scan chain order: [llength $faults] faults"
}
