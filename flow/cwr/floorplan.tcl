# ==============================================================================
# floorplan.tcl            Top level floorplan, an L of six partitions
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_physical_views
read_timing_views
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints
set_wire_values

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
swap_scan_flops scan_en $scan_excluded

# ------------------------------------------------------------------------------
# Sizes from the netlist
# ------------------------------------------------------------------------------
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    $inst getName
}]]
if {[llength $partitions] != 6} { error "expected six $partition_master instances, found [llength $partitions]" }

set partition [[ord::get_db] findMaster $partition_master]
set partition_width  [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]

set site [[[ord::get_db] findMaster $tap_master] getSite]
set padding_area [expr {2 * [ord::dbu_to_microns [$site getWidth]] * [ord::dbu_to_microns [$site getHeight]]}]
set padded [padded_masters_in_use]
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set logic_area [expr {$logic_area + [master_area $master]}]
    if {[$master getName] in $padded} { set logic_area [expr {$logic_area + $padding_area}] }
}

# One spare cluster stands by each partition's crossbar pins, the rest over
# the top logic.
set logic_area [expr {$logic_area + [spare_area [expr {$spare_columns * $spare_rows + 6}]]}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# All sizes count in units of the origin grid. The long arm holds the top logic
# and four partitions over a south channel, the short arm two partitions above
# the last two of the long arm. The notch must be exactly a quarter of the
# bounding box, so the east and north margins and the logic width are searched
# for the smallest box whose notch comes out whole, with the channel between
# the notch and the short arm within the channel limit. Of equal boxes the one
# with the widest top logic is taken, since the east margin holds no cells.
set unit $origin_grid
set partition_units_x [expr {int(ceil($partition_width  / $unit - 1e-9))}]
set partition_units_y [expr {int(ceil($partition_height / $unit - 1e-9))}]
set channel_units     [expr {int(floor($channel_limit / $unit))}]
set least_units       [expr {int(ceil($channel_least / $unit - 1e-9))}]
set pitch_units       [expr {$partition_units_x + $least_units + 2}]
set south_units       $channel_units
set middle_units      $channel_units
set long_arm_units    [expr {$south_units + $partition_units_y + $middle_units}]

set logic_height [expr {$long_arm_units * $unit}]
set logic_units  [expr {int(ceil(max($logic_least_width, $logic_area / $logic_utilization / $logic_height) / $unit))}]

set best {}
for {set extra 0} {$extra <= 24} {incr extra} {
    for {set east 1} {$east <= 24} {incr east} {
        for {set north 1} {$north <= 24} {incr north} {
            set width  [expr {$logic_units + $extra + ($long_arm_count - 1) * $pitch_units + $partition_units_x + $east}]
            set height [expr {$long_arm_units + $partition_units_y + $north}]
            set notch_height [expr {$height - $long_arm_units}]
            if {($width * $height) % (4 * $notch_height)} continue
            set notch_width [expr {$width * $height / (4 * $notch_height)}]
            set third_x [expr {$logic_units + $extra + 2 * $pitch_units}]
            set gap [expr {$third_x - $notch_width}]
            if {$gap < $least_units || $gap > $channel_units} continue
            set area [expr {$width * $height}]
            if {$best eq "" || $area < [lindex $best 0] || ($area == [lindex $best 0] && $extra > [lindex $best 5])} {
                set best [list [expr {$width * $height}] $width $height $notch_width $notch_height $extra]
            }
        }
    }
}
if {$best eq ""} { error "no L outline with a notch of exactly a quarter of the box" }
lassign $best area width_units height_units notch_width_units notch_height_units extra
set logic_units [expr {$logic_units + $extra}]

set die_width    [expr {$width_units * $unit}]
set die_height   [expr {$height_units * $unit}]
set notch_width  [expr {$notch_width_units * $unit}]
set long_arm     [expr {$long_arm_units * $unit}]
set m $core_margin

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width 0 $die_width $die_height $notch_width $die_height $notch_width $long_arm 0 $long_arm] \
    -core_area [list $m $m [expr {$die_width - $m}] $m [expr {$die_width - $m}] [expr {$die_height - $m}] \
                     [expr {$notch_width + $m}] [expr {$die_height - $m}] [expr {$notch_width + $m}] [expr {$long_arm - $m}] \
                     $m [expr {$long_arm - $m}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "bounding box   %9.3f x %.3f um" $die_width $die_height]
puts [format "notch          %9.3f x %.3f um, %d x %d of %d x %d units" $notch_width [expr {$notch_height_units * $unit}] \
    $notch_width_units $notch_height_units $width_units $height_units]
puts [format "top logic      %9.1f um2 in %.3f um" $logic_area [expr {$logic_units * $unit}]]

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------
# Every copy in R0 with its origin on the grid, channel 0 at the west end of
# the long arm, channels 4 and 5 above channels 2 and 3.
set origins {}
for {set index 0} {$index < $long_arm_count} {incr index} {
    lappend origins [list [expr {$logic_units + $index * $pitch_units}] $south_units]
}
lappend origins [list [expr {$logic_units + 2 * $pitch_units}] $long_arm_units]
lappend origins [list [expr {$logic_units + 3 * $pitch_units}] $long_arm_units]

foreach name $partitions origin $origins {
    lassign $origin x y
    place_macro -macro_name $name -location [list [expr {$x * $unit}] [expr {$y * $unit}]] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "partition %-28s R0 at %8.3f %8.3f" $name [expr {$x * $unit}] [expr {$y * $unit}]]
}
check_macros R0

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $partition_halo -halo_width_y $partition_halo

# ------------------------------------------------------------------------------
# Pins on the outer edges
# ------------------------------------------------------------------------------
# Scheduler ports on the west edge of the long arm; register port, test ports
# and the core clock and reset along the south edge, the clock and reset below
# the inner corner.
set logic_end [expr {$logic_units * $unit}]
set_io_pin_constraint -pin_names [ports_matching $scheduler_patterns]  -region left:0-[expr {$long_arm - 2}]
set_io_pin_constraint -pin_names [ports_matching $register_patterns]   -region bottom:0-$logic_end
set_io_pin_constraint -pin_names [ports_matching $core_clock_patterns] -region bottom:[expr {$notch_width - 4}]-[expr {$notch_width + 4}]

# Scan ports that reach only partitions east of the inner corner stand east
# of the clock, below them. From the west range their wires crossed up to
# 300 um of the long arm and missed setup in func (run record 10).
set east_test {}
set west_test {}
foreach name [ports_matching $test_patterns] {
    set blocks 0
    set west 0
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} { set west 1; continue }
        incr blocks
        if {[lindex [$inst getOrigin] 0] < [ord::microns_to_dbu $notch_width]} { set west 1 }
    }
    if {$blocks && !$west} { lappend east_test $name } else { lappend west_test $name }
}
puts "test ports: [llength $west_test] west of the inner corner, [llength $east_test] east"
set_io_pin_constraint -pin_names $west_test -region bottom:$logic_end-[expr {$notch_width - 8}]
set_io_pin_constraint -pin_names $east_test -region bottom:[expr {$notch_width + 8}]-[expr {$die_width - 2}]

set codeword_ports {}
for {set channel 0} {$channel < 6} {incr channel} {
    set group {}
    foreach field $codeword_fields { lappend group {*}[lsort -dictionary [ports_matching [list cw${channel}_${field}*]]] }
    lappend codeword_ports $group
}
# Codeword ports go to the notch below; place_pins only parks them here.
set_io_pin_constraint -pin_names [concat {*}$codeword_ports $strobe_port] -region top:[expr {$notch_width + 8}]-[expr {$die_width - 2}]
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -corner_avoidance 2

# ------------------------------------------------------------------------------
# Pins on the notch
# ------------------------------------------------------------------------------
# Encoder pin order: channels 0 to 2 west to east along the notch's south edge,
# the strobe at the inner corner, channels 3 to 5 south to north along its east
# edge. Within a channel: data[0] to data[63], valid, sop, eop, sg[0], sg[1],
# ready. Pins stand on every fourth track of their layer.
proc set_edge_pin {name layer x y horizontal} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set half [expr {[$tech_layer getWidth] / 2}]
    set depth [expr {4 * $half}]
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set pin [odb::dbBPin_create $port]
    if {$horizontal} {
        odb::dbBox_create $pin $tech_layer $x [expr {$y - $half}] [expr {$x + $depth}] [expr {$y + $half}]
    } else {
        odb::dbBox_create $pin $tech_layer [expr {$x - $half}] [expr {$y - $depth}] [expr {$x + $half}] $y
    }
    $pin setPlacementStatus FIRM
}

set vertical_pitch   [expr {$pin_track_step * 0.048}]
set horizontal_pitch [expr {$pin_track_step * 0.048}]
set notch_top_span   [expr {$notch_width - 2 * $m}]
set notch_side_span  [expr {$die_height - $long_arm - 2 * $m}]

for {set channel 0} {$channel < 3} {incr channel} {
    set ports [lindex $codeword_ports $channel]
    set start [expr {$m + ($channel + 0.5) * $notch_top_span / 3 - [llength $ports] * $vertical_pitch / 2}]
    set start [expr {0.012 + ceil(($start - 0.012) / 0.048) * 0.048}]
    foreach name $ports {
        set_edge_pin $name $vertical_pin_layer $start $long_arm 0
        set start [expr {$start + $vertical_pitch}]
    }
}
set corner_x [expr {0.012 + floor(($notch_width - 2 - 0.012) / 0.048) * 0.048}]
set_edge_pin $strobe_port $vertical_pin_layer $corner_x $long_arm 0
for {set channel 3} {$channel < 6} {incr channel} {
    set ports [lindex $codeword_ports $channel]
    set start [expr {$long_arm + $m + ($channel - 2.5) * $notch_side_span / 3 - [llength $ports] * $horizontal_pitch / 2}]
    set start [expr {0.012 + ceil(($start - 0.012) / 0.048) * 0.048}]
    foreach name $ports {
        set_edge_pin $name $horizontal_pin_layer $notch_width $start 1
        set start [expr {$start + $horizontal_pitch}]
    }
}

save_stage 1_floorplan
