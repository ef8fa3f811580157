# ==============================================================================
# vt_share_slvt_swap.sed : partition netlist with every RVT cell in SLVT
# ==============================================================================
# The threshold flavour report must fail on the partition and the flat design.

s/_ASAP7_75t_R /_ASAP7_75t_SL /
