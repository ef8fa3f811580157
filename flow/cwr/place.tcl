# ==============================================================================
# place.tcl                Top level placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 2_pdn
apply_routing_rules $::env(DESIGN_NAME)
apply_padding_rule

# ------------------------------------------------------------------------------
# Top logic kept west of the partitions
# ------------------------------------------------------------------------------
# Every net from the top logic to the eastern partitions must pass the column
# of u_packer1 in the south and middle channels. Top cells that the placer
# spreads east along the channels add nets across it and take the channels'
# area, so global placement is kept to the top-logic region by a soft blockage
# over the rest of the L. Repair buffers may still go into the channels.
proc top_logic_east_edge {} {
    set edge ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set x [lindex [$inst getLocation] 0]
        if {$edge eq "" || $x < $edge} { set edge $x }
    }
    return $edge
}

set block [ord::get_db_block]
set die [$block getDieArea]
set channel_blockage [odb::dbBlockage_create $block [top_logic_east_edge] [$die yMin] [$die xMax] [$die yMax]]
$channel_blockage setSoft
puts [format "top logic kept west of x = %.3f um" [ord::dbu_to_microns [top_logic_east_edge]]]

# ------------------------------------------------------------------------------
# Table read-data stages beside their partitions
# ------------------------------------------------------------------------------
# Each channel's stage of the read-data merge is a kept module. Its cells
# stand in the channel right beneath the read-data pins of its partition, so
# that the stages of a row form a chain along the channel and each cut of the
# channel carries one word of read data (design plan, section 6.2). They are
# held there through global placement and legalized with the rest.
set merge_depth 4.0

proc merge_stage_cells {} {
    set stages [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {g_link_merge\\?\[(\d+)\\?\]\.u_merge[./]} [$inst getName] -> channel]} {
            dict lappend stages $channel $inst
        }
    }
    return $stages
}

# The x of the partition pin that a cell reads, else the mean x of the
# partition's read-data pins.
proc merge_target_x {inst partition} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $partition && [string match tbl_rdata* [[$other getMTerm] getName]]} {
                lassign [$other getAvgXY] found x y
                return $x
            }
        }
    }
    set sum 0
    set count 0
    foreach iterm [$partition getITerms] {
        if {![string match tbl_rdata* [[$iterm getMTerm] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        incr sum $x
        incr count
    }
    return [expr {$sum / $count}]
}

proc hold_merge_stages {depth} {
    set block [ord::get_db_block]
    set stages [merge_stage_cells]
    if {[dict size $stages] != 6} {
        error "found read-data merge stages for [dict size $stages] channels, expected 6"
    }
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set held 0
    dict for {channel insts} $stages {
        set partition [$block findInst u_packer$channel]
        if {$partition eq "NULL"} { error "no partition u_packer$channel" }
        set edge [[$partition getBBox] yMin]
        set y [expr {$edge - [ord::microns_to_dbu $depth]}]
        set y [expr {$y - $y % $row_height}]
        foreach inst $insts {
            set x [merge_target_x $inst $partition]
            set x [expr {$x - $x % $site_width}]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr held
        }
        puts [format "read-data stage %d: %d cells held at y = %.3f um" $channel [llength $insts] \
            [ord::dbu_to_microns $y]]
    }
    return $held
}

proc release_merge_stages {} {
    dict for {channel insts} [merge_stage_cells] {
        foreach inst $insts { $inst setPlacementStatus PLACED }
    }
}

# ------------------------------------------------------------------------------
# Port nets shared with the top logic
# ------------------------------------------------------------------------------
# A codeword control bit runs between its partition and a port a few microns
# away, and also to the statistics counters at the far west end. Repair buffers such
# a net as one tree, and led the port's branch by way of the west end (470 ps
# on cw4_eop). The top logic's loads therefore get a buffer of their own at the
# net's driver, so that the port keeps a short branch.
proc port_buffer {inst} {
    set name [$inst getName]
    expr {[regexp {^(input|output)\d+$} $name] && [[$inst getMaster] getType] eq "CORE"}
}

proc split_port_branches {buffer_cell} {
    set split 0
    foreach net [[ord::get_db_block] getNets] {
        set partition_pins 0
        set port_buffers 0
        set driver ""
        set others {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                if {[port_buffer $inst]} { incr port_buffers }
                continue
            }
            if {[[$inst getMaster] isBlock]} { incr partition_pins; continue }
            if {[port_buffer $inst]} { incr port_buffers; continue }
            lappend others "[$inst getName]/[[$iterm getMTerm] getName]"
        }
        if {$driver eq "" || !$port_buffers || !$partition_pins || ![llength $others]} continue
        lassign [$driver getAvgXY] found x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $others] -location $location \
            -buffer_name split -net_name split
        incr split
    }
    puts "port nets split: $split"
}

# buffer_ports left cfg_rst_n meeting its synchronizers directly. Every input
# that still drives a cell other than a buffer gets one at the port.
proc buffer_bare_inputs {buffer_cell} {
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
        set name [$port getName]
        if {$name in {clk cfg_clk}} continue
        set net [$port getNet]
        if {$net eq "NULL"} continue
        set bare 0
        foreach iterm [$net getITerms] {
            if {![port_buffer [$iterm getInst]]} { set bare 1 }
        }
        if {!$bare} continue
        set box [$port getBBox]
        set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
        insert_buffer -buffer_cell $buffer_cell -net [$net getName] -location $location \
            -buffer_name input -net_name input
        puts "buffered bare input $name"
    }
}

# ------------------------------------------------------------------------------
# Global placement and scan stitching
# ------------------------------------------------------------------------------
# The top's own chains take the scan ports that do not pass to a partition.
hold_merge_stages $merge_depth
global_placement -timing_driven -routability_driven -density $place_density

# ------------------------------------------------------------------------------
# Spare clusters
# ------------------------------------------------------------------------------
# A grid over the top logic west of the partitions, and one cluster in the
# channel below each partition's crossbar pins, where a change of the
# register file, allocator or crossbar would need them.
set core [[ord::get_db_block] getCoreArea]
set logic_east [ord::dbu_to_microns [$core xMax]]
set long_arm_top 0.0
set spare_channel_points {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set logic_east [expr {min($logic_east, [ord::dbu_to_microns [$box xMin]] - $partition_halo)}]
    set long_arm_top [expr {max($long_arm_top, [ord::dbu_to_microns [$box yMin]] - $core_margin)}]
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {![string match xb_* [[$iterm getMTerm] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend pin_x [ord::dbu_to_microns $x] }
    }
    if {![llength $pin_x]} { error "[$inst getName] has no crossbar pins" }
    set middle [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
    lappend spare_channel_points [list [expr {$middle - 3.0}] \
        [expr {[ord::dbu_to_microns [$box yMin]] - floor($channel_limit / $origin_grid) * $origin_grid / 2.0}]]
}
set spare_points [concat [spare_grid [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    $logic_east $long_arm_top $spare_columns $spare_rows] $spare_channel_points]
insert_spare_clusters $spare_points clk scan_en

stitch_scan_chains $scan_chain_limit
hold_spares
global_placement -incremental -timing_driven -routability_driven -density $place_density
release_spares
odb::dbBlockage_destroy $channel_blockage
release_merge_stages
save_stage 3_1_global

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs
buffer_bare_inputs $split_buffer
split_port_branches $split_buffer
repair_design

# A second round after legalization takes up what the first left on paths
# that legalization moved.
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_placement
check_constraints $asynchronous_inputs
check_macros R0
check_supplies $supply_nets
report_stage 3_place

save_stage 3_place
