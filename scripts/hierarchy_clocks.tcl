# ==============================================================================
# hierarchy_clocks.tcl     Core clock skew and insertion through the hierarchy
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set clock           clk
set skew_limit      100.0
set insertion_limit 600.0

proc verdict {value limit} { expr {$value <= $limit ? "PASS" : "FAIL"} }

# The entry {arrival pin} of the groups that compares first.
proc extreme {groups table compare} {
    set best ""
    foreach group $groups {
        set entry [dict get $table $group]
        if {$best eq "" || [::tcl::mathop::$compare [lindex $entry 0] [lindex $best 0]]} { set best $entry }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Arrivals at register and SRAM clock pins
# ------------------------------------------------------------------------------
# The late arrival of the rising edge, derates included, at every clock pin of
# the core clock's registers and SRAMs, grouped by the top and each copy.
set groups [linsert $partitions 0 top]
foreach group $groups {
    dict set count $group 0
    dict set srams $group 0
}
set earliest {}
set latest {}
set missing {}
set arrivals {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set group top
    foreach instance $partitions {
        if {[string match $instance/* $name]} { set group $instance; break }
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        lappend missing $name
        continue
    }
    dict incr count $group
    lappend arrivals [list $arrival $group $name]
    if {[get_property [get_property $pin instance] ref_name] eq "fakeram_256x64"} { dict incr srams $group }
    if {![dict exists $earliest $group] || $arrival < [lindex [dict get $earliest $group] 0]} {
        dict set earliest $group [list $arrival $name]
    }
    if {![dict exists $latest $group] || $arrival > [lindex [dict get $latest $group] 0]} {
        dict set latest $group [list $arrival $name]
    }
}

# Every pin's arrival, latest first, for a look at the tree.
if {[info exists ::env(ARRIVALS_FILE)]} {
    set table [open $::env(ARRIVALS_FILE) w]
    foreach entry [lsort -real -decreasing -index 0 $arrivals] {
        lassign $entry arrival group name
        puts $table [format "%8.1f  %-10s %s" $arrival $group $name]
    }
    close $table
}

if {[llength $missing]} {
    line "FAIL clock arrival: [llength $missing] pins without one, such as [join [lrange $missing 0 4] {, }]"
}
foreach group $groups {
    if {![dict get $count $group]} {
        line "FAIL clock pins of $group: none found"
        continue
    }
    line [format "     %-26s %6d pins, %2d SRAMs, %6.1f to %6.1f ps" "clock pins of $group" \
        [dict get $count $group] [dict get $srams $group] \
        [lindex [dict get $earliest $group] 0] [lindex [dict get $latest $group] 0]]
}

# ------------------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------------------
if {[llength [dict keys $earliest]] == [llength $groups]} {
    lassign [extreme $groups $latest >] last last_pin
    lassign [extreme $groups $earliest <] first first_pin
    line [format "%s %-26s %6.1f ps, at most %g, at %s" [verdict $last $insertion_limit] \
        "insertion delay $tag" $last $insertion_limit $last_pin]
    set skew [expr {$last - $first}]
    line [format "%s %-26s %6.1f ps, at most %g, %s to %s" [verdict $skew $skew_limit] \
        "skew $tag" $skew $skew_limit $first_pin $last_pin]

    lassign [dict get $earliest top] top_first top_first_pin
    lassign [dict get $latest top] top_last top_last_pin
    lassign [extreme $partitions $earliest <] inner_first inner_first_pin
    lassign [extreme $partitions $latest >] inner_last inner_last_pin
    if {$inner_last - $top_first >= $top_last - $inner_first} {
        set across [expr {$inner_last - $top_first}]
        set ends "$top_first_pin to $inner_last_pin"
    } else {
        set across [expr {$top_last - $inner_first}]
        set ends "$inner_first_pin to $top_last_pin"
    }
    line [format "%s %-26s %6.1f ps, at most %g, %s" [verdict $across $skew_limit] \
        "top to partition skew $tag" $across $skew_limit $ends]
} else {
    line "FAIL insertion delay and skew $tag: no figure"
}
close $report

if {$failures} { error "$failures clock figures failed at $tag" }
