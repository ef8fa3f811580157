# ==============================================================================
# scan_shift_wrong_si.sed : partition netlist with one scan input misrouted
# ==============================================================================
# The reset pipeline flop takes its scan input from the head of chain 0, so the
# chain that held it is cut there and its tail joins chain 0.

/^ *SDFHx[0-9]_ASAP7_75t_[A-Z]* \\reset_n\$_DFF_P_ /,/;/s/\.SI([^)]*)/.SI(scan_in[0])/
