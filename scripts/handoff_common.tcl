# ==============================================================================
# handoff_common.tcl       Text and queries of the hand-off SDC scripts
# ==============================================================================

# ------------------------------------------------------------------------------
# SDC text
# ------------------------------------------------------------------------------
# A list of {kind text} items in file order, kind being comment, blank or
# command. A command keeps its continuation lines.
proc sdc_items {text} {
    set items {}
    set pending ""
    foreach line [split $text \n] {
        if {$pending ne ""} {
            append pending \n $line
        } elseif {[regexp {^\s*$} $line]} {
            lappend items [list blank ""]
            continue
        } elseif {[regexp {^\s*#} $line]} {
            lappend items [list comment $line]
            continue
        } else {
            set pending $line
        }
        if {[info complete $pending] && ![regexp {\\$} $pending]} {
            lappend items [list command $pending]
            set pending ""
        }
    }
    if {$pending ne ""} { lappend items [list command $pending] }
    return $items
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# ------------------------------------------------------------------------------
# Constraint queries
# ------------------------------------------------------------------------------
# Names that check_setup lists for one of its checks.
proc flagged {option} {
    with_output_to_variable text { check_setup -verbose $option }
    set names {}
    foreach line [split $text \n] {
        if {[regexp {^\s+(\S+)\s*$} $line -> name]} { lappend names $name }
    }
    lsort $names
}
