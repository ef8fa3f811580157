# ==============================================================================
# hierarchy_clocks_slow_tree.sdc   One partition copy with a slow clock tree
# ==============================================================================
# The clock tree cells of u_packer4 are made 60% slower, so that its registers
# and SRAMs are clocked late. The clock report must fail on skew.
set_timing_derate -late 1.6 -clock -cell_delay [get_cells u_packer4/*]
