# ==============================================================================
# setup.tcl                Top level flow settings
# ==============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach part {session checks scan spares power reports clock} { source $flow_dir/common/$part.tcl }
source $flow_dir/rules/rules.tcl

set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set origin_grid         2.304
set core_margin         1.08
set partition_master    cwr_packer
set partition_pattern   u_packer*
set partition_halo      1.08
set long_arm_count      4
set channel_limit       12.0
set channel_least       4.608
set logic_utilization   0.60
set logic_least_width   36.864
set tap_master          TAPCELL_ASAP7_75t_R
set tap_distance        25

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set horizontal_pin_layer M4
set vertical_pin_layer   M5
set pin_track_step       4
set scheduler_patterns   {s*_axis_*}
set register_patterns    {cfg_*}
set core_clock_patterns  {clk rst_n}
set test_patterns        {scan_en test_mode scan_in* scan_out*}
set codeword_fields      {data valid sop eop sg ready}
set strobe_port          sym_strobe
set asynchronous_inputs  {rst_n cfg_rst_n}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_excluded    {*sync*}
set scan_chain_limit 250

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
set spare_columns 3
set spare_rows    4

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
set supply_nets      {VDD VSS}
set bump_pitch       40.0
set bump_pad         16.0

# ------------------------------------------------------------------------------
# Placement, clock tree and repair
# ------------------------------------------------------------------------------
set place_density    0.70
set split_buffer     BUFx4_ASAP7_75t_R
set clock_skew_limit 40
set hold_margin      8

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------
# M6 and M7 lose their reserved tracks from the grid itself, so a smaller
# share of what is left is held back there.
set routing_adjustments {M2-M5 0.25 M6-M7 0.10}
set routed_hold_margin 4

# The routed top's own timing and the sign-off timing of the same layout
# differed by -12 to +10 ps on reg-to-reg paths, and by -24 ps on a table
# read path of 900 ps across the die, so the last repair aims for a setup
# slack above that spread.
set routed_setup_margin 35
set fill_masters       {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
