# ==============================================================================
# flat_design.tcl          Top and partition copies linked for timing
# ==============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow cwr setup.tcl]

set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
if {$mode ni {func shift}} { error "no mode $mode" }
if {$corner ni {slow fast}} { error "no corner $corner" }

foreach input {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF} {
    if {![file isfile $::env($input)]} { error "$input: no file $::env($input)" }
}

# ------------------------------------------------------------------------------
# Cell views of one corner
# ------------------------------------------------------------------------------
# The partition is linked from its own netlist, so its timing views stay out.
set ::env(ADDITIONAL_LIBS) {}
read_timing_views $corner

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
# A module or cell without a view would be linked as an empty black box.
with_output_to_variable link_messages { link_design cwr }
puts -nonewline $link_messages
if {[regexp -nocase {black box|empty box|neither a module nor a library cell|not found} $link_messages]} { error "cwr does not link: a cell or module has no view" }

set partitions [lsort [lmap cell [get_cells -filter "ref_name == $partition_master"] { get_full_name $cell }]]
if {[llength $partitions] != 6} { error "[llength $partitions] copies of $partition_master, not six" }

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
read_spef $::env(TOP_SPEF)
foreach instance $partitions {
    read_spef -path $instance $::env(PARTITION_SPEF)
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The functional mode holds the test controls low, as in operation.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

set ::env(SDC_FILE) [file join $root constraints cwr_$mode.sdc]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The partitions' SRAMs have a typical view only. Their wider derate stands in
# the partition's constraints, which the top's do not repeat.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    read_sdc $::env(EXTRA_SDC)
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set report [open $::env(REPORT_FILE) w]
set failures 0
set tag [dict get {slow SS fast FF} $corner]

proc line {text} {
    if {[string match FAIL* $text]} { incr ::failures }
    puts $text
    puts $::report $text
}

# Every driver with a load must be annotated by one of the two files, or the
# figures are estimates. A tie cell without loads is left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers.*Found \d+ partially unannotated drivers} $annotation]} {
    line "FAIL parasitics $tag: annotation report not read"
} else {
    set faults {}
    foreach text [split $annotation \n] {
        set name [string trim $text]
        if {$name eq "" || [string match Found* $name]} continue
        set driver [get_pins -quiet $name]
        if {$driver eq ""} { set driver [get_ports -quiet $name] }
        set loads {}
        if {$driver ne ""} {
            set net [get_nets -of_objects $driver]
            set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                              [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
        if {$driver eq "" || [llength $loads]} { lappend faults $name }
    }
    if {[llength $faults]} {
        line "FAIL parasitics $tag: [llength $faults] drivers not or partly annotated, such as [join [lrange $faults 0 4] {, }]"
    } else {
        line "PASS parasitics $tag: every driver with a load annotated"
    }
}
