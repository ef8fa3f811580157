# ==============================================================================
# handoff_sdc.tcl          Plain hand-off SDC of one level and mode
# ==============================================================================

set level $::env(DESIGN_NAME)
set mode  $::env(HANDOFF_MODE)
set root  [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow $level setup.tcl]
source [file join $root scripts handoff_common.tcl]

set folder $::env(HANDOFF_DIR)
file mkdir $folder

# ------------------------------------------------------------------------------
# Exceptions and their reasons
# ------------------------------------------------------------------------------
# The writer expands, merges and reorders the exceptions, so each one is keyed
# by its options, values and the names of its objects. A written exception is
# paired with the source command whose key covers it, and takes that
# command's comment as its reason.
namespace eval exception {
    variable commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis
                       set_disable_timing set_clock_groups set_timing_derate}
    variable valued   {-from -rise_from -fall_from -to -rise_to -fall_to -through -rise_through -fall_through
                       -comment -name -group}
    variable records  {}
    variable text     ""
    variable capture  0
    variable keys     {}
}

proc exception::names {value} {
    set found {}
    foreach item $value {
        if {[llength $item] > 1} {
            lappend found {*}[names $item]
        } elseif {[catch {get_full_name $item} name]} {
            lappend found $item
        } else {
            lappend found $name
        }
    }
    return $found
}

proc exception::key {name words} {
    variable valued
    set flags {}
    set values {}
    set options {}
    set objects {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {[string is double -strict $word]} {
            lappend values [format %.9g $word]
        } elseif {[string match -* $word] && $word in $valued} {
            dict lappend options $word {*}[names [lindex $words [incr index]]]
        } elseif {[string match -* $word]} {
            lappend flags $word
        } else {
            lappend objects {*}[names $word]
        }
    }
    list $name [lsort -unique $flags] $values $options [lsort -unique $objects]
}

# The comment lines right above the command in the source, up to a ruled line.
proc exception::reason {command} {
    variable text
    set at [string first [string trim $command] $text]
    if {$at < 0} { return {} }
    set lines [lrange [split [string range $text 0 $at-1] \n] 0 end-1]
    set reason {}
    for {set index [expr {[llength $lines] - 1}]} {$index >= 0} {incr index -1} {
        set line [string trim [lindex $lines $index]]
        if {![string match #* $line] || [regexp {^#\s*[-=]{8,}} $line]} break
        set reason [linsert $reason 0 $line]
    }
    return $reason
}

proc exception::called {name frame words} {
    variable capture
    if {$capture} {
        variable keys
        lappend keys [key $name $words]
        return
    }
    variable records
    set command [expr {[dict exists $frame cmd] ? [dict get $frame cmd] : ""}]
    lappend records [dict create key [key $name $words] reason [reason $command] command $command used 0]
    uplevel #0 [list ::exception::real_$name {*}$words]
}

proc exception::wrap {} {
    variable commands
    foreach name $commands {
        rename ::$name ::exception::real_$name
        proc ::$name {args} [format {::exception::called %s [info frame -1] $args} $name]
    }
}

proc exception::unwrap {} {
    variable commands
    foreach name $commands {
        rename ::$name {}
        rename ::exception::real_$name ::$name
    }
}

proc exception::subset {part whole} {
    foreach item $part {
        if {$item ni $whole} { return 0 }
    }
    return 1
}

# Index of the source record that covers a written command, or -1.
proc exception::pair {command} {
    variable capture
    variable keys
    variable records
    set keys {}
    set capture 1
    wrap
    set failed [catch {uplevel #0 $command} message]
    unwrap
    set capture 0
    if {$failed} { error $message }
    lassign [lindex $keys 0] name flags values options objects
    set index 0
    foreach record $records {
        lassign [dict get $record key] source_name source_flags source_values source_options source_objects
        if {$name eq $source_name && $flags eq $source_flags && $values eq $source_values
            && [lsort [dict keys $options]] eq [lsort [dict keys $source_options]]
            && [subset $objects $source_objects]} {
            set covered 1
            dict for {option items} $options {
                if {![subset $items [dict get $source_options $option]]} { set covered 0 }
            }
            if {$covered} { return $index }
        }
        incr index
    }
    return -1
}

# Reads a source file as the flow does, with every exception recorded.
proc read_recorded {file} {
    set exception::records {}
    set exception::text [read_text $file]
    set ::env(SDC_FILE) $file
    exception::wrap
    set failed [catch read_constraints message]
    exception::unwrap
    if {$failed} { error $message }
}

# ------------------------------------------------------------------------------
# Written file in the house form
# ------------------------------------------------------------------------------
proc ruled {character title} {
    set rule "# [string repeat $character 78]"
    list $rule "# $title" $rule
}

# The banner, then the note as comment lines of at most 80 characters.
proc banner {file description note} {
    set lines [ruled = [format "%-24s %s" [file tail $file] $description]]
    set line "#"
    foreach word $note {
        if {[string length "$line $word"] > 80} {
            lappend lines $line
            set line "#"
        }
        append line " " $word
    }
    lappend lines $line ""
    return $lines
}

# The banner's description of a source file.
proc description {file} {
    set lines [split [read_text $file] \n]
    if {![regexp {^#\s+\S+\s+(.+)$} [lindex $lines 1] -> text]} { error "$file has no banner" }
    string trim $text
}

# The writer's stamp and library list go, its section titles take the house
# rule, and each exception gets the reason of its source command ahead of it.
proc house_form {written head} {
    set lines $head
    set items [sdc_items $written]
    set title ""
    set previous -1
    set explained 0
    set unexplained {}
    for {set index 0} {$index < [llength $items]} {incr index} {
        lassign [lindex $items $index] kind text
        if {$kind eq "blank"} continue
        if {$kind eq "comment"} {
            if {[regexp {^#{20,}$} $text] && [lindex $items $index+2 1] eq $text} {
                set title [string trim [string range [lindex $items $index+1 1] 1 end]]
                if {$title eq "Created by write_sdc"} { set title "" }
                incr index 2
            }
            continue
        }
        set titled [expr {$title ne ""}]
        if {$titled} {
            lappend lines "" {*}[ruled - "[string toupper [string index $title 0]][string tolower [string range $title 1 end]]"]
            set title ""
        }
        set name [lindex [split [string trim $text]] 0]
        set record -1
        if {$name in $exception::commands} {
            set record [exception::pair $text]
            if {$record < 0 && $name ne "set_timing_derate"} { lappend unexplained $text }
        }
        if {$record != $previous && $explained && !$titled && [lindex $lines end] ne ""} { lappend lines "" }
        if {$record >= 0 && $record != $previous} {
            set source [lindex $exception::records $record]
            set reason [dict get $source reason]
            if {[llength $reason] && ($name ne "set_timing_derate" || ![dict get $source used])} {
                if {!$titled && [lindex $lines end] ne ""} { lappend lines "" }
                lappend lines {*}$reason
            } elseif {![llength $reason] && $name ne "set_timing_derate"} {
                error "no reason above [dict get $source command]"
            }
            lset exception::records $record [dict replace $source used 1]
        }
        set explained [expr {$record >= 0 && [llength [dict get [lindex $exception::records $record] reason]]}]
        set previous $record
        lappend lines $text
    }
    if {[llength $unexplained]} {
        error "written exceptions without a source command: [join $unexplained {; }]"
    }
    foreach record $exception::records {
        if {![dict get $record used] && [lindex [dict get $record key] 0] ne "set_timing_derate"} {
            error "source exception not written: [dict get $record command]"
        }
    }
    return "[join $lines \n]\n"
}

# ------------------------------------------------------------------------------
# Figures of the session
# ------------------------------------------------------------------------------
proc write_figures {file} {
    set lines {}
    foreach corner {slow fast} {
        lappend lines [format "setup_%s %.6f" $corner [worst_slack -max -corner $corner]]
        lappend lines [format "hold_%s %.6f" $corner [worst_slack -min -corner $corner]]
    }
    foreach {name option} {unconstrained -unconstrained_endpoints inputs_without_delay -no_input_delay
                           outputs_without_delay -no_output_delay} {
        lappend lines [list $name [flagged $option]]
    }
    write_text $file "[join $lines \n]\n"
    puts "figures [file tail $file]: [join $lines {, }]"
}

# ------------------------------------------------------------------------------
# Final timing session
# ------------------------------------------------------------------------------
# The final stage reads the constraints once before the tree flag is set and
# once after, and the helper picks each clock's reference register on the
# second reading. The same two readings here pick the same registers.
set source_sdc $::env(SDC_FILE)
read_db $::env(RESULTS_DIR)/9_final.odb
read_timing_views
read_constraints
set_wire_values
set ::clock_tree_built 1
read_recorded $source_sdc
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set name ${level}_$mode
write_figures $folder/$name.figures

# ------------------------------------------------------------------------------
# Hand-off file of the mode
# ------------------------------------------------------------------------------
set note "Generated by scripts/handoff_sdc.tcl from constraints/[file tail $source_sdc] in the
          final timing session of the routed layout. Every port delay is referenced to the
          register clock pin that the source chose for its clock there."
write_sdc $folder/$name.raw
write_text $folder/$name.sdc [house_form [read_text $folder/$name.raw] \
                                  [banner $name.sdc [description $source_sdc] $note]]

# ------------------------------------------------------------------------------
# Case settings read after the mode's file
# ------------------------------------------------------------------------------
# The case file holds what the session gains from the source case settings,
# and nothing of the mode's file may change on the way.
if {[info exists ::env(CASE_SDC)] && $::env(CASE_SDC) ne ""} {
    set case_sdc $::env(CASE_SDC)
    read_recorded $case_sdc
    write_figures $folder/${name}_case.figures
    write_sdc $folder/${name}_case.raw

    set before [lmap item [sdc_items [read_text $folder/$name.raw]] {
        if {[lindex $item 0] ne "command"} continue
        lindex $item 1
    }]
    set added {}
    set kept 0
    foreach item [sdc_items [read_text $folder/${name}_case.raw]] {
        lassign $item kind text
        if {$kind ne "command"} continue
        if {$text in $before} { incr kept; continue }
        lappend added $text
    }
    if {$kept != [llength $before]} {
        error "the case settings change [expr {[llength $before] - $kept}] commands of $name.sdc"
    }
    if {![llength $added]} { error "[file tail $case_sdc] adds nothing to $name.sdc" }

    set note "Generated by scripts/handoff_sdc.tcl from constraints/[file tail $case_sdc].
              Read after $name.sdc."
    write_text $folder/${name}_case.sdc [house_form [join $added \n] \
                                             [banner ${name}_case.sdc [description $case_sdc] $note]]
}
