# ==============================================================================
# clock.tcl                Top level clock trees
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_place
apply_routing_rules $::env(DESIGN_NAME)
apply_padding_rule

# ------------------------------------------------------------------------------
# Entry straps
# ------------------------------------------------------------------------------
# The sign-off analysis feeds each partition's whole current in at the middle
# of its M6 pins, so the one wide crossing there carried most of it (design
# plan, section 7.5). A second strap pair of each rail, in the next free group
# outside the landing groups, stands in the three periods around each middle,
# with its cuts on every pin and its V7 arrays to the M8 straps. They are drawn after
# placement, because placement read the M7 tracks that they take over the
# partitions and crowded the south channel's mouth.
#
# A partition pin is one M6 track, about 12 ohm a micron, so only crossings
# within a few tenths of a micron of its middle take much current, and the
# V6 cuts there held about 40% of the worst entry's drop. A third pair of
# each rail stands in the group beyond the entry pair, in the middle period
# alone, 0.512 um from the landing group: it adds two cuts on every pin where
# they count. Each pair takes the outer free tracks of its group, as the
# landing straps do, so the reserved tracks stay usable.
set entry_groups  {VDD {2 1.5 1 0.5} VSS {5 1.5 6 0.5}}
set entry_offsets {-0.064 0.064}

proc pin_middle {inst net_name} {
    lassign [$inst getOrigin] origin_x origin_y
    set low ""
    set high ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $net_name} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M6"} continue
                set x0 [expr {[$box xMin] + $origin_x}]
                set x1 [expr {[$box xMax] + $origin_x}]
                if {$low eq "" || $x0 < $low} { set low $x0 }
                if {$high eq "" || $x1 > $high} { set high $x1 }
            }
        }
    }
    if {$low eq ""} { error "[$inst getName] has no M6 pin on $net_name" }
    return [ord::dbu_to_microns [expr {($low + $high) / 2}]]
}

dict for {net groups} $entry_groups {
    set segments {}
    set shapes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set middle [pin_middle $inst $net]
        set box [$inst getBBox]
        set bottom [ord::dbu_to_microns [$box yMin]]
        set top    [ord::dbu_to_microns [$box yMax]]
        foreach {group periods} $groups {
            set span [expr {$periods * $origin_grid}]
            foreach centre [reserve_group_centres M7 $group [expr {$middle - $span}] [expr {$middle + $span}] $origin_grid] {
                foreach offset $entry_offsets {
                    set x [expr {$centre + $offset}]
                    lappend segments [list $bottom $top $x]
                    lappend shapes [list [ord::microns_to_dbu [expr {$x - 0.016}]] [$box yMin] \
                                         [ord::microns_to_dbu [expr {$x + 0.016}]] [$box yMax]]
                }
            }
        }
    }
    draw_strap_segments $net M7 0.032 $segments
    set to_pins [join_arrays $net $shapes [block_supply_shapes $net M6] VIA67 0.08]
    set to_m8   [join_arrays $net [strap_shapes $net M8] $shapes VIA78 {0.08 0.16}]
    puts "$net: [llength $segments] entry straps, $to_pins vias to partition pins, $to_m8 vias to M8"
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# The partitions' clock pins are sinks with the insertion delay that their
# timing views state, so the top's flops are balanced against the flops inside
# them. Trunks run on M6 and M7.
#
# The buffers are LVT. With RVT buffers the five stages from the clock port to
# a partition's clock pin took 342 ps at SS, and the latest flops inside the
# partition of the byte-stream buffer another 280 ps, so the insertion
# through the hierarchy came to 622 ps against 600 (run record 20).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew $clock_skew_limit

# ------------------------------------------------------------------------------
# Constraints against the built trees
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints
set_wire_values
estimate_parasitics -placement
detailed_placement
report_stage 4_clock

save_stage 4_clock
