# ==============================================================================
# flat_timing.tcl          Setup or hold across the whole hierarchy
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

proc result {name value {path ""}} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        line "FAIL $name: no figure"
        return
    }
    set text [format "%s %-24s %8.1f ps, at least 0" [expr {$value >= 0 ? "PASS" : "FAIL"}] $name $value]
    if {$path ne ""} {
        append text ", [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
    line $text
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
# Setup is judged at the slow corner and hold at the fast one. The worst paths
# go to the log ahead of the figures.
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [dict get {max setup min hold} $side]
report_checks -path_delay $side -group_path_count 3 -digits 1
set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]

result "$check WNS $mode $tag" [worst_slack -$side] $worst
result "$check TNS $mode $tag" [total_negative_slack -$side]
close $report

if {$failures} { error "$failures flat timing figures failed in $mode at $tag" }
