# ==============================================================================
# metal_eco.tcl            Top level metal-only change on spare cells
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(BASE_ODB)
read_timing_views
set ::clock_tree_built 1
read_constraints
set_wire_values
apply_routing_rules $::env(DESIGN_NAME)

set block [ord::get_db_block]
set base_cells [llength [$block getInsts]]

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
lappend auto_path /usr/share/tcltk
package require json
set file [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $file]]
close $file

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "patch names net $name, which is not in the layout" }
    return $net
}

proc eco_iterm {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { error "patch names cell $inst_name, which is not in the layout" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$inst_name has no pin $pin" }
    return $iterm
}

# Pins of dont_touch ties and spares are released for the edit and held again
# after it.
proc eco_connect {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    set old_held 0
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    if {$old ne "NULL"} { $old setDoNotTouch $old_held }
    $inst setDoNotTouch $held
    return $old
}

set touched {}
foreach name [dict get $patch new_nets] {
    if {[$block findNet $name] ne "NULL"} { error "new net $name is already in the layout" }
    odb::dbNet_create $block $name
    lappend touched $name
}

set used {}
foreach spare [dict get $patch spares] {
    set name [dict get $spare inst]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} { error "$name is not a spare cell" }
    if {[[$inst getMaster] getName] ne [dict get $spare master]} {
        error "$name is [[$inst getMaster] getName], not [dict get $spare master]"
    }
    dict for {pin net_name} [dict get $spare pins] {
        set old [eco_connect [eco_iterm $name $pin] [eco_net $net_name]]
        if {$old ne "NULL"} { lappend touched [$old getName] }
        lappend touched $net_name
    }
    lappend used $name
}

foreach change [dict get $patch reconnect] {
    set iterm [eco_iterm [dict get $change inst] [dict get $change pin]]
    set current [$iterm getNet]
    set current_name [expr {$current eq "NULL" ? "" : [$current getName]}]
    if {$current_name ne [dict get $change old_net]} {
        error "[dict get $change inst]/[dict get $change pin] is on $current_name, not [dict get $change old_net]"
    }
    eco_connect $iterm [eco_net [dict get $change new_net]]
    lappend touched $current_name [dict get $change new_net]
}
set touched [lsort -unique [concat $touched [dict get $patch touched_nets]]]

if {[llength [$block getInsts]] != $base_cells} { error "the patch changed the cell count" }
puts "metal eco: [llength $used] spares used, [llength [dict get $patch reconnect]] pins moved, [llength $touched] nets touched"

# ------------------------------------------------------------------------------
# Incremental route of the touched nets
# ------------------------------------------------------------------------------
global_route -start_incremental
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/10_metal_eco_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer [rule_layer $::env(DESIGN_NAME) top] -verbose 1

set file [open $::env(REPORTS_DIR)/10_metal_eco_nets.txt w]
puts $file [join $touched \n]
close $file

# ------------------------------------------------------------------------------
# Final database, DEF and netlist
# ------------------------------------------------------------------------------
save_stage 9_final
set final $::env(FINAL_DIR)/$::env(DESIGN_NAME)
write_db  $final.odb
write_def $final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final.v

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage 10_metal_eco
report_clock_latency
report_clock_skew
report_wire_length -summary
report_design_area
