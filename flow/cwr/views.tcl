# ==============================================================================
# views.tcl                Top level LEF and timing view of one corner
# ==============================================================================
# One corner in each session, since a view written with several corners loaded
# takes the slow clock-to-output for every corner.

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(VIEW_CORNER)

# One corner is defined, so the partition's view of that same corner is the
# one linked, and its timing is carried into the top's arcs.
read_db $::env(RESULTS_DIR)/9_final.odb
read_timing_views $corner

# ------------------------------------------------------------------------------
# Constraints without drivers
# ------------------------------------------------------------------------------
# The timing model would add a driving cell's delay to every arc, so the views
# are written from a copy of the constraints without set_driving_cell.
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set view_sdc $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_views.sdc
set copy [open $view_sdc w]
foreach line [split $text \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    puts $copy $line
}
close $copy

set ::clock_tree_built 1
set ::env(SDC_FILE) $view_sdc
read_constraints
set_wire_values
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# ------------------------------------------------------------------------------
# L-shaped outline in the LEF
# ------------------------------------------------------------------------------
# The abstract covers the whole bounding box on every layer, the notch
# included, and the kit's technology LEF has no OVERLAP layer. Its OBS is
# therefore drawn again from the die polygon: the L on every layer, so that the
# notch stays free for the encoder and modulator cluster, and on M6 and M7 the
# L less the reserved tracks, each with the layer's spacing on either side, so
# that chip routing can use them.
proc outline_rectangles {} {
    set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
    set edges {}
    set levels {}
    for {set index 0} {$index < [llength $points]} {incr index} {
        lassign [lindex $points $index] x0 y0
        lassign [lindex $points [expr {($index + 1) % [llength $points]}]] x1 y1
        lappend levels $y0
        if {$x0 == $x1} { lappend edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]] }
    }
    set levels [lsort -integer -unique $levels]
    set rectangles {}
    foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
        set crossings {}
        foreach edge $edges {
            lassign $edge x bottom top
            if {$bottom <= $low && $top >= $high} { lappend crossings $x }
        }
        foreach {left right} [lsort -integer $crossings] {
            lappend rectangles [list $left $low $right $high]
        }
    }
    return $rectangles
}

# Pieces of a rectangle between the reserved tracks of a layer.
proc rectangles_between_reserve {rectangle layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    lassign $rectangle x0 y0 x1 y1
    foreach {name axis first period} [rule_track_reserve] {
        if {$name ne $layer_name} continue
        set first  [ord::microns_to_dbu $first]
        set period [ord::microns_to_dbu $period]
        set low  [expr {$axis eq "y" ? $y0 : $x0}]
        set high [expr {$axis eq "y" ? $y1 : $x1}]
        set pieces {}
        set start $low
        set centre [expr {$first + int(ceil(double($low - $clearance - $first) / $period)) * $period}]
        for {} {$centre - $clearance < $high} {incr centre $period} {
            set end [expr {min($centre - $clearance, $high)}]
            if {$end > $start} { lappend pieces [list $start $end] }
            set start [expr {max($start, $centre + $clearance)}]
        }
        if {$high > $start} { lappend pieces [list $start $high] }
        return [lmap piece $pieces {
            lassign $piece from to
            expr {$axis eq "y" ? [list $x0 $from $x1 $to] : [list $from $y0 $to $y1]}
        }]
    }
    return [list $rectangle]
}

proc write_outline_obstructions {lef_file} {
    set source [open $lef_file]
    set text [read $source]
    close $source
    set start [string first "\n  OBS\n" $text]
    set end [string first "\nEND $::env(DESIGN_NAME)\n" $text]
    if {$start < 0 || $end < 0} { error "no OBS section in $lef_file" }
    set layers [regexp -all -inline {LAYER \S+ ;} [string range $text $start $end]]

    set rectangles [outline_rectangles]
    set lines [list "  OBS"]
    foreach layer $layers {
        set name [lindex $layer 1]
        lappend lines "    $layer"
        foreach rectangle $rectangles {
            foreach piece [rectangles_between_reserve $rectangle $name] {
                lappend lines "     RECT  [join [lmap value $piece { format %.3f [ord::dbu_to_microns $value] }] { }] ;"
            }
        }
    }
    lappend lines "  END"

    set outline [join [lmap rectangle $rectangles {
        format "#   %s" [join [lmap value $rectangle { format %.3f [ord::dbu_to_microns $value] }] { }]
    }] \n]
    set header "# SIZE is the bounding box. The block is the union of these rectangles\n# (x0 y0 x1 y1, um), and the rest of the box belongs to the chip:\n$outline\n"
    set macro [string first "\nMACRO $::env(DESIGN_NAME)\n" $text]
    set text "[string range $text 0 $macro]$header[string range $text [expr {$macro + 1}] $start][join $lines \n][string range $text $end end]"
    set target [open $lef_file w]
    puts -nonewline $target $text
    close $target
    puts "outline: [llength $rectangles] rectangles, OBS on [llength $layers] layers"
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
if {$corner eq "slow"} {
    set lef_file $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
    write_abstract_lef -bloat_occupied_layers $lef_file
    write_outline_obstructions $lef_file
}
write_timing_model -corner $corner $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
report_clock_latency
