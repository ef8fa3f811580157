# ==============================================================================
# netlist.tcl              Placed netlist for the equivalence check
# ==============================================================================
# The scan outputs are taken off, since the RTL ties them low until stitching
# and the check holds the scan enable at 0. Tap cells carry no logic.

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(RESULTS_DIR)/3_place.odb

set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match scan_out* [$port getName]]} { odb::dbBTerm_destroy $port }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_OUT)
