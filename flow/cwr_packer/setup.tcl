# ==============================================================================
# setup.tcl                Packer partition flow settings
# ==============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach part {session checks scan spares power reports clock} { source $flow_dir/common/$part.tcl }
source $flow_dir/rules/rules.tcl

set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set target_utilization   0.53
set origin_grid          2.304
set core_margin          1.08
set sram_master          fakeram_256x64
set sram_halo            2.0
set sram_orientations    {R0 MY}
set hold_buffer          BUFx2_ASAP7_75t_R
set hold_buffers_per_pin 5
set table_sram_pattern   *table*
set ingress_pattern      *ingress*
set tap_master           TAPCELL_ASAP7_75t_R
set tap_distance         25

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set horizontal_pin_layer M4
set vertical_pin_layer   M5
set south_pin_patterns   {clk rst_n scan_en test_mode scan_in* scan_out* xb_* tbl_*}
set west_pin_patterns    {cw_*}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# The shared store of closed codewords is a register file behind a clock gate
# for each entry, written and read through its ports only. Its flops stay
# plain, as the SRAMs stay outside the chains, and the gates stay in them.
set scan_excluded    {u_cw.u_spill.g_bank*}
set scan_chain_limit 250

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
set spare_columns 4
set spare_rows    3

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
set supply_nets      {VDD VSS}
set supply_pin_layer M6
set m5_strap_pitch   2.7

# ------------------------------------------------------------------------------
# Placement, clock tree and repair
# ------------------------------------------------------------------------------
set place_density    0.62
set clock_skew_limit 40
set setup_margin     12
set hold_margin      8

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------
set routing_adjustments {M2-M6 0.25}
set routed_hold_margin 4
set fill_masters       {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
