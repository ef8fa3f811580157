# ==============================================================================
# floorplan.tcl            Packer partition floorplan
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_physical_views
read_timing_views
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints
set_wire_values

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
swap_scan_flops scan_en $scan_excluded

# ------------------------------------------------------------------------------
# Area from the netlist
# ------------------------------------------------------------------------------
# Standard cells after the scan swap, their padding, the spare clusters, and the
# hold buffers that the SRAM inputs will need, over the target utilization.
set block [ord::get_db_block]
set site [[[ord::get_db] findMaster $tap_master] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set padded [padded_masters_in_use]

set cell_area 0.0
set padding_area 0.0
set srams {}
set sram_inputs 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams $inst
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "POWER" && [$mterm getSigType] ne "GROUND" && [$mterm getIoType] eq "INPUT"} { incr sram_inputs }
        }
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[$master getName] in $padded} {
        set padding_area [expr {$padding_area + 2 * $site_width * $row_height}]
    }
}
set hold_area [expr {$sram_inputs * $hold_buffers_per_pin * [master_area [[ord::get_db] findMaster $hold_buffer]]}]
set placed_area [expr {$cell_area + $padding_area + $hold_area + [spare_area [expr {$spare_columns * $spare_rows}]]}]

set sram [[ord::get_db] findMaster $sram_master]
set sram_width  [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
# The row stands against the north edge of the core, so the north halos lie
# outside the core and take nothing from it.
set sram_keepout [expr {[llength $srams] * ($sram_width + 2 * $sram_halo) * ($sram_height + $sram_halo)}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The SRAMs stand in one row along the north edge, west to east: the capacity
# table, then the four codeword buffers in mirrored pairs. Each pair shares one
# pin channel, wide enough for the hold buffers of both SRAMs' inputs at half
# density. The table's pins face a channel of the same width on its west side.
set pins_per_sram [expr {$sram_inputs / max(1, [llength $srams])}]
set channel_area [expr {2 * $pins_per_sram * $hold_buffers_per_pin * [master_area [[ord::get_db] findMaster $hold_buffer]]}]
set pin_channel [expr {max(8.0, 2 * $sram_halo + $channel_area / (0.5 * $sram_height))}]
set pin_channel [expr {ceil($pin_channel / $site_width) * $site_width}]

# The outline is sized for this netlist: the width is the SRAM row rounded up to
# the origin grid, and the height is whichever of its two neighbours on that
# grid brings the starting utilization nearer the target.
set core_width [expr {$pin_channel + 5 * $sram_width + 2 * $pin_channel + 5 * $sram_halo}]
set die_width  [expr {ceil(($core_width + 2 * $core_margin) / $origin_grid - 1e-9) * $origin_grid}]
set core_height [expr {($placed_area / $target_utilization + $sram_keepout) / ($die_width - 2 * $core_margin)}]
set die_height ""
foreach height [list [expr {floor(($core_height + 2 * $core_margin) / $origin_grid) * $origin_grid}] \
                     [expr {ceil(($core_height + 2 * $core_margin) / $origin_grid) * $origin_grid}]] {
    set free [expr {($die_width - 2 * $core_margin) * ($height - 2 * $core_margin) - $sram_keepout}]
    set miss [expr {abs($placed_area / $free - $target_utilization)}]
    if {$die_height eq "" || $miss < $best_miss} {
        set die_height $height
        set best_miss $miss
    }
}

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set free_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - $sram_keepout}]

puts [format "cell area      %9.1f um2 (padding %.1f, hold buffers %.1f, spares %.1f)" $placed_area $padding_area $hold_area \
    [spare_area [expr {$spare_columns * $spare_rows}]]]
puts [format "die            %9.3f x %.3f um, %d x %d grid units" $die_width $die_height \
    [expr {round($die_width / $origin_grid)}] [expr {round($die_height / $origin_grid)}]]
puts [format "utilization    %9.1f %%" [expr {100.0 * $placed_area / $free_area}]]

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------
# An SRAM origin on a multiple of 0.048 um in y puts its M4 pins on tracks. In
# x the origins are rounded up to a site, so that no channel or gap is cut.
proc snap {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

set table [lsearch -all -inline -glob [lmap inst $srams { $inst getName }] $table_sram_pattern]
if {[llength $table] != 1} { error "expected one capacity table SRAM matching $table_sram_pattern, found [llength $table]" }
set buffers [lsort -dictionary [lsearch -all -inline -not -exact [lmap inst $srams { $inst getName }] $table]]
if {[llength $buffers] != 4} { error "expected four codeword buffer SRAMs, found [llength $buffers]" }

set sram_y [snap [expr {$core_top - $sram_height}] 0.048]
set x [expr {$core_left + $pin_channel}]
set placements [list $table R0]
lappend placements [lindex $buffers 0] MY [lindex $buffers 1] R0 [lindex $buffers 2] MY [lindex $buffers 3] R0
set gaps [list [expr {2 * $sram_halo}] $pin_channel [expr {2 * $sram_halo}] $pin_channel 0]
foreach {name orientation} $placements gap $gaps {
    set x [snap_up $x $site_width]
    place_macro -macro_name $name -location [list $x $sram_y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "sram %-40s %-2s at %8.3f %8.3f" $name $orientation $x $sram_y]
    set x [expr {$x + $sram_width + $gap}]
}
check_macros $sram_orientations

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# ------------------------------------------------------------------------------
# Ingress FIFO region
# ------------------------------------------------------------------------------
# The ingress FIFO is held to the south-west quarter, next to its pins.
set ingress [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] $ingress_pattern]
if {[llength $ingress]} {
    set region [odb::dbRegion_create $block ingress]
    odb::dbBox_create $region [$core xMin] [$core yMin] \
        [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region ingress]
    foreach name $ingress { $group addInst [$block findInst $name] }
    puts "ingress region: [llength $ingress] cells"
} else {
    puts "ingress region: no cell matches $ingress_pattern"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Crossbar, table link, clock, reset and scan on the west half of the south
# edge. Codeword pins on the west edge below the SRAM row and its halo.
set south_end [expr {$die_width / 2}]
set west_top  [expr {$sram_y - 2 * $sram_halo}]
set_io_pin_constraint -pin_names [ports_matching $south_pin_patterns] -region bottom:0-$south_end
set_io_pin_constraint -pin_names [ports_matching $west_pin_patterns]  -region left:0-$west_top
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -corner_avoidance 2

save_stage 1_floorplan
