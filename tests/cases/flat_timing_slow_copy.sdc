# ==============================================================================
# flat_timing_slow_copy.sdc   One partition copy with slow data cells
# ==============================================================================
# The data path cells of u_packer2 are made half as slow again. Flat timing at
# the slow corner must fail on the paths inside that copy.
set_timing_derate -late 1.5 -data -cell_delay [get_cells u_packer2/*]
