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
# Port delays as sign-off references them
# ------------------------------------------------------------------------------
# The constraints reference every port delay to the register whose clock
# arrives nearest the mean. Linked flat, the partitions' registers join that
# mean and the reference moves about 130 ps earlier than in the top's own
# timing, where the partitions are blocks. The port delays are therefore read
# again from the sign-off run's resolved constraints of this mode and corner
# (ns there, ps here), and each replaces the one of the same clock and bound.
if {![file isfile $::env(PORT_DELAY_SDC)]} {
    line "FAIL port delays $tag: no file $::env(PORT_DELAY_SDC)"
} else {
    set pattern {^set_(input|output)_delay ([0-9.]+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
    set file [open $::env(PORT_DELAY_SDC)]
    set delays 0
    set unread {}
    set references {}
    foreach text [split [read $file] \n] {
        if {![regexp {^set_(input|output)_delay } $text]} continue
        if {![regexp $pattern $text -> direction value clock bound pin port]} {
            lappend unread $text
            continue
        }
        set_${direction}_delay [expr {$value * 1000.0}] -clock [get_clocks $clock] -$bound \
            -reference_pin [get_pins $pin] [get_ports $port]
        dict set references $clock $pin
        incr delays
    }
    close $file
    if {[llength $unread] || !$delays} {
        line "FAIL port delays $tag: $delays read, [llength $unread] lines not understood, such as [lindex $unread 0]"
    } else {
        line "PASS port delays $tag: $delays read, referenced to [join [lmap {clock pin} $references { string cat $clock " at " $pin }] {, }]"
    }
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
