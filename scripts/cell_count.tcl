# ==============================================================================
# cell_count.tcl           Routed cell count of one level by kind
# ==============================================================================

set level $::env(DESIGN_NAME)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow $level setup.tcl]

set input $::env(REPORT_INPUT)
if {![file isfile $input]} { error "no file $input" }
read_db $input

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Kinds
# ------------------------------------------------------------------------------
# The flow's own cells are told by the names that each step gives them, the
# rest by master. The first rule that matches decides.
set kinds {
    registers       "logic, registers"
    combinational   "logic, combinational"
    restructured    "logic, restructured in repair"
    tie             "logic, tie cells"
    port            "port buffers"
    repair          "repair buffers"
    hold            "hold buffers"
    clock_buffer    "clock buffers"
    clock_gate      "clock gates"
    tap             "tap cells"
    decap           "decap cells"
    fill            "fill cells"
}
set counted_kinds {registers combinational restructured tie port repair hold clock_buffer clock_gate}

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc kind_of {inst} {
    set master [$inst getMaster]
    set type   [$master getType]
    set cell   [$master getName]
    set name   [$inst getName]
    if {$type eq "CORE_WELLTAP" || [string match TAP_* $name]} { return tap }
    if {[string match DECAP* $cell]} { return decap }
    if {$type eq "CORE_SPACER"} { return fill }
    if {$type in {CORE_TIEHIGH CORE_TIELOW}} { return tie }
    if {[regexp {^(input|output)[0-9]+$} $name]} { return port }
    if {[regexp {^hold[0-9]+$} $name]} { return hold }
    if {[string match ICG* $cell]} { return clock_gate }
    if {[regexp {^(clkbuf|clkinv|clkload)} $name]} { return clock_buffer }
    if {[regexp {^(rebuffer|split|load_slew|wire|max_length|max_cap|fanout)[0-9]+$} $name]} { return repair }
    if {[regexp {^remap[0-9]+$} $name]} { return restructured }
    if {[$master isSequential]} { return registers }
    if {[regexp {^(BUF|INV|HB)} $cell] && [drives_clock $inst]} { return clock_buffer }
    return combinational
}

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------
foreach {kind label} $kinds {
    set count($kind) 0
    set area($kind) 0.0
}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros [$master getName]
        continue
    }
    set kind [kind_of $inst]
    incr count($kind)
    set area($kind) [expr {$area($kind) + [master_area $master]}]
}

set total 0
set total_area 0.0
foreach kind $counted_kinds {
    incr total $count($kind)
    set total_area [expr {$total_area + $area($kind)}]
}
if {$total == 0} { error "$input holds no standard cells" }

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
proc thousands {value} {
    regsub -all {\d(?=(\d{3})+$)} $value {&,}
}

set report [open $::env(REPORT_FILE) w]
proc line {text} {
    puts $text
    puts $::report $text
}

line "cell count of $level in [file tail $input]"
line ""
line [format "%-32s %9s %8s %11s" kind cells share "area (um2)"]
foreach {kind label} $kinds {
    if {$kind eq "tap"} {
        line [format "%-32s %9s %7.1f%% %11.1f" "cells counted" [thousands $total] 100.0 $total_area]
        line ""
    }
    set share [expr {$kind in $counted_kinds ? [format "%7.1f%%" [expr {100.0 * $count($kind) / $total}]] : ""}]
    line [format "%-32s %9s %8s %11.1f" $label [thousands $count($kind)] $share $area($kind)]
}
foreach master [lsort -unique $macros] {
    line [format "%-32s %9d" "blocks, $master" [llength [lsearch -all -exact $macros $master]]]
}
close $report
