# ==============================================================================
# reports.tcl              Stage summary reports
# ==============================================================================

proc cell_summary {} {
    set cells 0
    set area 0.0
    set slvt 0
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    list cells $cells cell_area $area slvt_share [expr {$cells ? double($slvt) / $cells : 0}]
}

# One line of figures per stage, and the worst paths at the slow corner.
proc report_stage {stage} {
    set file $::env(REPORTS_DIR)/$stage.rpt
    set figures [dict merge [cell_summary] [list \
        setup_wns_ps [worst_slack -max -corner slow] \
        setup_tns_ps [total_negative_slack -max -corner slow] \
        hold_wns_ps  [worst_slack -min -corner fast] \
        slew_violations [sta::max_slew_violation_count] \
        cap_violations  [sta::max_capacitance_violation_count]]]
    set out [open $file w]
    puts $out "stage $stage"
    dict for {name value} $figures {
        puts $out [format "%-14s %s" $name [expr {[string is double -strict $value] ? [format %.4g $value] : $value}]]
    }
    close $out
    report_checks -path_delay max -corner slow -group_path_count 5 -format full >> $file
    report_check_types -max_slew -max_capacitance -violators >> $file
    report_checks -path_delay min -corner fast -group_path_count 5 -format full >> $file
    puts "report $stage: $figures"
    return $figures
}
