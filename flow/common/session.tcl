# ==============================================================================
# session.tcl              Views, constraints and stage databases
# ==============================================================================

# ------------------------------------------------------------------------------
# Library views
# ------------------------------------------------------------------------------
proc read_physical_views {} {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
}

# Slow and fast corners with all three threshold flavours. The SRAM has a
# typical view only, which serves every corner under a wider derate. A block's
# views are named by corner, and the slow one stands in the environment.
proc read_timing_views {{corners {slow fast}}} {
    set platform $::env(PLATFORM_DIR)
    define_corners {*}$corners
    foreach corner $corners {
        set tag [dict get {slow SS typical TT fast FF} $corner]
        foreach flavour {RVT LVT SLVT} {
            foreach group [list INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
                               SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
                               AO_${flavour}_${tag}_nldm_211120.lib.gz \
                               OA_${flavour}_${tag}_nldm_211120.lib.gz \
                               SEQ_${flavour}_${tag}_nldm_220123.lib] {
                read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
            }
        }
        read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
        foreach lib $::env(ADDITIONAL_LIBS) {
            read_liberty -corner $corner [string map [list _slow.lib _$corner.lib] $lib]
        }
    }

    # The cells that synthesis bars stay barred, but for the scan flops and
    # clock gates that the flow places and sizes itself.
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* FAx1*}
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# A constraint whose object list matches nothing is only a warning in the
# timer, so the reading is captured and such a warning stops the flow.
proc read_constraints {} {
    with_output_to_variable messages { read_sdc $::env(SDC_FILE) }
    puts -nonewline $messages
    set unmatched [regexp -all -line -inline {^.*not found.*$} $messages]
    if {[llength $unmatched]} {
        error "constraints name objects that do not exist:\n[join $unmatched \n]"
    }
}

proc set_wire_values {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_rule_wire_values $::env(DESIGN_NAME)
}

# ------------------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------------------
proc load_stage {stage} {
    read_db $::env(RESULTS_DIR)/$stage.odb
    read_timing_views
    read_constraints
    set_wire_values
}

proc save_stage {stage} {
    write_db  $::env(RESULTS_DIR)/$stage.odb
    write_def $::env(RESULTS_DIR)/$stage.def
    write_sdc $::env(RESULTS_DIR)/$stage.sdc
}

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------
proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Signal ports whose names match one of the patterns.
proc ports_matching {patterns} {
    set names {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern [$port getName]]} { lappend names [$port getName]; break }
        }
    }
    return $names
}
