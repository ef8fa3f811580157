# ==============================================================================
# vt_share.tcl             Threshold flavours of the standard cells
# ==============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow cwr setup.tcl]

set slvt_limit 35.0

foreach input {TOP_NETLIST PARTITION_NETLIST} {
    if {![file isfile $::env($input)]} { error "$input: no file $::env($input)" }
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
# The partition is linked from its own netlist, so its timing views stay out.
set ::env(ADDITIONAL_LIBS) {}
read_timing_views slow
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
# A module or cell without a view would be linked as an empty black box.
with_output_to_variable link_messages { link_design cwr }
puts -nonewline $link_messages
if {[regexp -nocase {black box|empty box|neither a module nor a library cell|not found} $link_messages]} { error "cwr does not link: a cell or module has no view" }

set partitions [lsort [lmap cell [get_cells -filter "ref_name == $partition_master"] { get_full_name $cell }]]
if {[llength $partitions] != 6} { error "[llength $partitions] copies of $partition_master, not six" }

# ------------------------------------------------------------------------------
# Cells by flavour
# ------------------------------------------------------------------------------
# Fillers and taps hold no logic and SRAMs are no standard cells, so none of
# them counts.
set excluded {FILLER* TAPCELL* DECAP* fakeram_*}
set flavours {SL SLVT L LVT R RVT}

set groups [linsert $partitions 0 top]
foreach group $groups {
    foreach flavour [dict values $flavours] { set count($group,$flavour) 0 }
}
set unknown {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    set master [get_property $cell ref_name]
    set skip 0
    foreach pattern $excluded { if {[string match $pattern $master]} { set skip 1 } }
    if {$skip} continue
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
        lappend unknown $master
        continue
    }
    set name [get_full_name $cell]
    set group top
    foreach instance $partitions {
        if {[string match $instance/* $name]} { set group $instance; break }
    }
    incr count($group,[dict get $flavours $suffix])
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set report [open $::env(REPORT_FILE) w]
set failures 0

proc line {text} {
    if {[string match FAIL* $text]} { incr ::failures }
    puts $text
    puts $::report $text
}

proc share {name groups} {
    foreach flavour {SLVT LVT RVT} {
        set cells($flavour) [tcl::mathop::+ {*}[lmap group $groups { set ::count($group,$flavour) }]]
    }
    set total [expr {$cells(SLVT) + $cells(LVT) + $cells(RVT)}]
    if {!$total} {
        line "FAIL SLVT share, $name: no standard cells"
        return
    }
    set slvt [expr {100.0 * $cells(SLVT) / $total}]
    line [format "%s %-26s %5.1f%% of %6d cells, at most %g%% (LVT %.1f%%, RVT %.1f%%)" \
        [expr {$slvt <= $::slvt_limit ? "PASS" : "FAIL"}] "SLVT share, $name" $slvt $total $::slvt_limit \
        [expr {100.0 * $cells(LVT) / $total}] [expr {100.0 * $cells(RVT) / $total}]]
}

if {[llength $unknown]} {
    line "FAIL flavour: [llength $unknown] cells of no known flavour, such as [join [lrange [lsort -unique $unknown] 0 4] {, }]"
}

share "partition" [lindex $partitions 0]
share "top logic" top
share "flat design" $groups
close $report

if {$failures} { error "$failures threshold flavour figures failed" }
