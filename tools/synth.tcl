# ==============================================================================
# synth.tcl                gatesyn script for both levels
# ==============================================================================
# Settings come from tools.mk through the environment.

set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# Slow corner, three threshold flavours, then the SRAM and partition views,
# since the first file sets the time unit.
read_liberty {*}$::env(SYNTH_LIBS)

foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/fakeram_256x64.lef

# Weak cells as in the platform, scan and gate cells that layout places itself,
# and flops without a scan twin of the same polarity (DFFHQx4 has Q, the scan
# flops have QN only). The full adder cell is slower than the gates that build
# a carry network, and the allocator's charge sums sit at the clock's edge.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* FAx1*}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set rtl_options {}
foreach box $::env(SYNTH_BLACKBOX) { lappend rtl_options -blackbox $box }
read_rtl -top $top {*}$rtl_options {*}$::env(SYNTH_FILES)

# Registers keep their names and polarity so that sign-off can pair them with
# the RTL, constant and equal ones included.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay, always-enabled ones too.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results                       > $out/results.rpt
report_cell_usage                    > $out/cells.rpt
report_checks -path_count 20         > $out/paths.rpt
report_estimate                      > $out/estimate.rpt
write_netlist $out/$top.v
