# ==============================================================================
# equivalence_job.tcl      eqcheck job for a placed netlist
# ==============================================================================
# Run as: tclsh equivalence_job.tcl TOP RESET FOLDER LIBERTY...
# FOLDER holds reference/, netlist/ and stages/ from synthesis. RESET is the
# active-low reset port, held for three cycles: the partition registers it once
# more inside before its logic sees it.

set libraries [lassign $argv top reset folder]

# An x, an undriven net or a full or parallel case in the reference lets any
# value of the netlist pass there; otherwise the netlist must agree with every
# value.
set golden_x free
set findings [open $folder/reference/reference.findings]
foreach line [split [read $findings] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} { set golden_x dont_care }
}
close $findings

set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['reference/reference.v', 'reference/reference.v.boxes'\]"
puts $job "  - \['netlist/$top.v', 'reference/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap library $libraries { format '%s' $library }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "constants: {scan_en: 0}"
puts $job "reset: {$reset: 0}"
puts $job "reset_cycles: 3"
puts $job "hints: \['stages'\]"
puts $job "budget_wall_s: 900"
puts $job "threads: 4"
puts $job "report_json: 'report.json'"
close $job
