# ==============================================================================
# scan.tcl                 Scan flop swap and chain stitching
# ==============================================================================

# ------------------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------------------
# Each rising-edge flop DFFHQNxN becomes its scan twin SDFHxN of the same
# threshold flavour, with SE on the scan enable port. Instances that match an
# excluded pattern (synchronizers, reset synchronizers) stay plain.
proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc swap_scan_flops {enable_port excluded} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net $enable_port]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} continue
        set name [$inst getName]
        set skip 0
        foreach pattern $excluded { if {[string match $pattern $name]} { set skip 1 } }
        if {$skip} { incr kept; continue }

        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        if {$twin eq "NULL"} { error "no scan twin for $master" }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    puts "scan swap: $swapped flops to scan flops, $kept kept plain"
    return $swapped
}

# ------------------------------------------------------------------------------
# Chain stitching
# ------------------------------------------------------------------------------
proc scan_flops_of_clock {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

# The port's net after any port buffers, and the input that a tie cell feeds.
proc tied_input_behind {port_name} {
    set net [port_net $port_name]
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return [list port $net] }
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} { return [list port $net $driver] }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { error "$port_name is driven by $master, not by a tie" }
        set upstream [$input getNet]
        set tie_driver ""
        foreach iterm [$upstream getITerms] {
            if {[$iterm isOutputSignal]} { set tie_driver [$iterm getInst] }
        }
        if {$tie_driver ne "" && [string match TIE* [[$tie_driver getMaster] getName]]} {
            return [list pin $input $tie_driver]
        }
        set net $upstream
    }
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc drop_unused_ties {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $inst }
    }
}

# Scan port indexes whose output is still tied low, in order: the chains that
# this level stitches. Chains of hardened blocks drive their own outputs.
proc own_chain_indexes {} {
    set indexes {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {![regexp {^scan_out\[(\d+)\]$} [$port getName] -> index]} continue
        if {![catch {tied_input_behind [$port getName]}]} { lappend indexes $index }
    }
    lsort -integer $indexes
}

# Chains are shared out over the clocks by flop count, each holds flops of one
# clock only, and each is cut from a strip of the die ordered from the south
# edge, where the scan ports are, to the north.
proc stitch_scan_chains {max_length} {
    set free_indexes [own_chain_indexes]
    set chain_count [llength $free_indexes]
    set domains {}
    set total 0
    foreach clock [all_clocks] {
        set flops [scan_flops_of_clock $clock]
        if {[llength $flops]} {
            dict set domains [get_name $clock] $flops
            incr total [llength $flops]
        }
    }
    if {$total == 0} { error "no scan flops to stitch" }

    # Each clock gets at least one chain, the rest by flop count.
    set shares {}
    dict for {clock flops} $domains {
        dict set shares $clock [expr {max(1, $chain_count * [llength $flops] / $total)}]
    }
    set spare [expr {$chain_count - [tcl::mathop::+ {*}[dict values $shares]]}]
    while {$spare > 0} {
        set longest [lindex [lsort -real -decreasing -index 1 [lmap {clock flops} $domains {
            list $clock [expr {double([llength $flops]) / [dict get $shares $clock]}]
        }]] 0 0]
        dict incr shares $longest
        incr spare -1
    }
    if {$spare < 0} { error "[dict size $domains] clocks for $chain_count scan chains" }

    set chains {}
    dict for {clock flops} $domains {
        set share [dict get $shares $clock]
        set by_x [lsort -real -index 1 [lmap inst $flops { list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] }]]
        set size [expr {int(ceil(double([llength $by_x]) / $share))}]
        # Too few scan ports is a fault of the RTL: the chains are stitched all the
        # same, so that layout can go on, and the floorplan check fails them.
        if {$size > $max_length} {
            puts "WARNING: clock $clock needs chains of $size flops over $share chains, more than $max_length"
        }
        for {set start 0} {$start < [llength $by_x]} {incr start $size} {
            set strip [lsort -real -index 2 [lrange $by_x $start [expr {$start + $size - 1}]]]
            lappend chains [list $clock [lmap entry $strip { lindex $entry 0 }]]
        }
    }
    if {[llength $chains] > $chain_count} { error "[llength $chains] chains for $chain_count scan ports" }

    foreach chain $chains index [lrange $free_indexes 0 [llength $chains]-1] {
        lassign $chain clock flops
        set previous [port_net scan_in\[$index\]]
        foreach inst $flops {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
        }
        set target [tied_input_behind scan_out\[$index\]]
        switch [lindex $target 0] {
            pin {
                set input [lindex $target 1]
                $input disconnect
                $input connect $previous
            }
            port {
                set port [[ord::get_db_block] findBTerm scan_out\[$index\]]
                set old [$port getNet]
                if {[llength $target] > 2} {
                    foreach iterm [$old getITerms] { $iterm disconnect }
                }
                $port disconnect
                $port connect $previous
            }
        }
        puts [format "scan chain %3d: %-8s %4d flops" $index $clock [llength $flops]]
    }
    drop_unused_ties
    return [llength $chains]
}
