# ==============================================================================
# place.tcl                Packer partition placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 2_pdn
apply_routing_rules $::env(DESIGN_NAME)
apply_padding_rule

# ------------------------------------------------------------------------------
# Global placement and scan stitching
# ------------------------------------------------------------------------------
# The chains are cut by location once the flops have places, then placement
# runs again from there so that the new scan wires are short.
global_placement -timing_driven -routability_driven -density $place_density

# ------------------------------------------------------------------------------
# Spare clusters
# ------------------------------------------------------------------------------
# A grid over the logic below the SRAM row, inside the halos' reach.
set core [[ord::get_db_block] getCoreArea]
set sram_bottom [ord::dbu_to_microns [$core yMax]]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set sram_bottom [expr {min($sram_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]] - $sram_halo)}]
}
insert_spare_clusters [spare_grid [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [$core xMax]] $sram_bottom $spare_columns $spare_rows] clk scan_en

stitch_scan_chains $scan_chain_limit

hold_spares
global_placement -incremental -timing_driven -routability_driven -density $place_density
release_spares
save_stage 3_1_global

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs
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
check_constraints
check_macros $sram_orientations
check_supplies $supply_nets
report_stage 3_place

save_stage 3_place
