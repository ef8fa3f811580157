# ==============================================================================
# handoff_sdc_check.tcl    Hand-off SDC read back on the hand-off views
# ==============================================================================

set level $::env(DESIGN_NAME)
set root  [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow $level setup.tcl]
source [file join $root scripts handoff_common.tcl]

set sdc_files    $::env(CHECK_SDC)
set figure_files $::env(CHECK_FIGURES)
set flow_log     [expr {[info exists ::env(FLOW_LOG)] ? $::env(FLOW_LOG) : ""}]
set tolerance    0.1

set report [open $::env(REPORT_FILE) w]
set failures 0

proc line {text} {
    if {[string match FAIL* $text]} { incr ::failures }
    puts $text
    puts $::report $text
}

foreach file [list $::env(CHECK_NETLIST) $::env(CHECK_SPEF) {*}$sdc_files {*}$figure_files {*}$flow_log] {
    if {![file isfile $file]} { error "no file $file" }
}
if {[llength $sdc_files] != [llength $figure_files]} { error "one figure file is needed for each SDC file" }

# ------------------------------------------------------------------------------
# Plain SDC
# ------------------------------------------------------------------------------
# Every command and every command nested in brackets must be one of SDC's, and
# no variable or expansion may be left, so that the file reads in any timer
# without the flow's Tcl.
set sdc_commands {
    create_clock create_generated_clock current_design group_path sdc_version set_case_analysis
    set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense set_clock_transition
    set_clock_uncertainty set_data_check set_disable_timing set_drive set_driving_cell set_false_path
    set_fanout_load set_hierarchy_separator set_ideal_latency set_ideal_network set_ideal_transition
    set_input_delay set_input_transition set_load set_logic_dc set_logic_one set_logic_zero set_max_area
    set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow set_max_transition
    set_min_capacitance set_min_delay set_min_pulse_width set_multicycle_path set_operating_conditions
    set_output_delay set_port_fanout_number set_propagated_clock set_resistance set_sense set_timing_derate
    set_units set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
}
set object_commands {
    all_clocks all_inputs all_outputs all_registers current_design get_cells get_clocks get_lib_cells
    get_lib_pins get_libs get_nets get_pins get_ports list
}

foreach file $sdc_files {
    set name [file tail $file]
    set count 0
    set faults {}
    foreach item [sdc_items [read_text $file]] {
        lassign $item kind command
        if {$kind ne "command"} continue
        incr count
        if {[string first "\{*\}" $command] >= 0} { lappend faults "expansion in: $command" }
        set bare $command
        while {[regsub -all {\{[^{}]*\}} $bare "" bare]} {}
        if {[regexp {\$} $bare]} { lappend faults "variable in: $command" }
        set first [lindex [split [string trim $command]] 0]
        if {$first ni $sdc_commands} { lappend faults "command $first" }
        foreach {match nested} [regexp -all -inline {\[\s*([A-Za-z_:][^\s\]]*)} $bare] {
            if {$nested ni $object_commands} { lappend faults "command $nested in: $command" }
        }
    }
    if {[llength $faults] || !$count} {
        line "FAIL plain SDC $name: $count commands, [llength $faults] faults, such as [lindex $faults 0]"
    } else {
        line "PASS plain SDC $name: $count commands, all of SDC"
    }
}

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
read_timing_views
read_verilog $::env(CHECK_NETLIST)
with_output_to_variable link_messages { link_design $level }
puts -nonewline $link_messages
if {[regexp -nocase {black box|empty box|neither a module nor a library cell|not found} $link_messages]} {
    error "$level does not link: a cell or module has no view"
}
read_spef $::env(CHECK_SPEF)

# Every driver with a load must be annotated, or the figures are estimates. A
# tie cell without loads is left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers.*Found \d+ partially unannotated drivers} $annotation]} {
    line "FAIL parasitics: annotation report not read"
} else {
    set faults {}
    foreach text_line [split $annotation \n] {
        set name [string trim $text_line]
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
        line "FAIL parasitics: [llength $faults] drivers not or partly annotated, such as [lrange $faults 0 4]"
    } else {
        line "PASS parasitics: every driver with a load annotated"
    }
}

# ------------------------------------------------------------------------------
# Figures against the source session and the flow
# ------------------------------------------------------------------------------
proc compare {label value reference source} {
    set apart [expr {$value - $reference}]
    set text [format "%s: %.4f ps read back, %.4f ps %s, %+.4f ps apart" $label $value $reference $source \
                  [expr {abs($apart) < 5e-5 ? 0.0 : $apart}]]
    line "[expr {abs($apart) <= $::tolerance ? "PASS" : "FAIL"}] $text"
}

# The final stage reports setup at the slow corner and hold at the fast one.
set flow_figures {}
if {$flow_log ne ""} {
    foreach text_line [split [read_text $flow_log] \n] {
        regexp {^report 9_final: (.*)$} $text_line -> flow_figures
    }
    if {![dict exists $flow_figures setup_wns_ps] || ![dict exists $flow_figures hold_wns_ps]} {
        line "FAIL final report: no figures in $flow_log"
        set flow_figures {}
    }
}

foreach file $sdc_files figures $figure_files {
    set name [file tail $file]
    with_output_to_variable messages { read_sdc $file }
    puts -nonewline $messages
    set unmatched [regexp -all -line -inline {^.*not found.*$} $messages]
    if {[llength $unmatched]} {
        line "FAIL objects $name: [llength $unmatched] not found, such as [lindex $unmatched 0]"
    } else {
        line "PASS objects $name: every object found"
    }

    set reference [read_text $figures]
    foreach corner {slow fast} {
        set tag [dict get {slow SS fast FF} $corner]
        foreach {check side} {setup max hold min} {
            compare "$check $tag after $name" [worst_slack -$side -corner $corner] \
                [dict get $reference ${check}_$corner] "in the source session"
        }
    }
    if {[llength $flow_figures] && $file eq [lindex $sdc_files 0]} {
        compare "setup SS after $name" [worst_slack -max -corner slow] [dict get $flow_figures setup_wns_ps] \
            "in the final report"
        compare "hold FF after $name" [worst_slack -min -corner fast] [dict get $flow_figures hold_wns_ps] \
            "in the final report"
    }

    set open [flagged -unconstrained_endpoints]
    if {[llength $open]} {
        line "FAIL unconstrained endpoints after $name: [llength $open], such as [lrange $open 0 4]"
    } else {
        line "PASS unconstrained endpoints after $name: none"
    }
    foreach {kind option} {inputs -no_input_delay outputs -no_output_delay} {
        set missing [flagged $option]
        set expected [dict get $reference ${kind}_without_delay]
        if {$missing ne $expected} {
            line "FAIL $kind without delay after $name: \{$missing\}, source session \{$expected\}"
        } else {
            line "PASS $kind without delay after $name: [llength $missing], as in the source session"
        }
    }
}

close $report
if {$failures} { error "$failures checks of the hand-off SDC failed" }
