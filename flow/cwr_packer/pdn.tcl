# ==============================================================================
# pdn.tcl                  Packer partition power grid
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 1_floorplan

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# Straps every 5.4 um left a drop of 0.53% at a codeword buffer SRAM against
# the partition's 0.5%, whose M4 pins meet M5 at the straps alone.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# The SRAM supply pins run across it on M4, joined to the M5 straps above.
define_pdn_grid -name sram -macro -cells $sram_master -orient $sram_orientations -halo $sram_halo -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
# M6 straps and supply pins
# ------------------------------------------------------------------------------
# One power and one ground strap every 2.304 um, each on a free track, so that
# the reserve stays empty and every copy shows the top the same straps.
set core [[ord::get_db_block] getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top    [ord::dbu_to_microns [$core yMax]]

lassign [strap_pair_centres M6 $core_bottom $core_top $origin_grid] power_centres ground_centres
foreach net {VDD VSS} centres [list $power_centres $ground_centres] {
    set straps [draw_track_straps $net M6 $centres $core_left $core_right]
    set vias [join_straps_below $net M6 M5 VIA56]
    pin_straps $net $straps
    puts "$net: [llength $straps] M6 straps, $vias vias to M5"
}

save_stage 2_pdn
