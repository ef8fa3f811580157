# ==============================================================================
# platform.tcl             Build the rule-restricted ASAP7 platform copy
# ==============================================================================
# Run as: tclsh platform.tcl STOCK_PLATFORM_DIR OUTPUT_DIR

lassign $argv stock output

# ------------------------------------------------------------------------------
# Copy of the stock set-up
# ------------------------------------------------------------------------------
file delete -force $output
file mkdir [file dirname $output]
file copy $stock $output

# ------------------------------------------------------------------------------
# Routing tracks with the chip reserve
# ------------------------------------------------------------------------------
# The reserve and the M6 and M7 track lines come from the rule script, which
# the layout sessions source too.
source [file join [file dirname [file normalize [info script]]] rules.tcl]

set tracks [open $output/openRoad/make_tracks.tcl w]
puts $tracks "# Stock tracks, with one track in four on M6 and M7 held back for chip routing"
puts $tracks "make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080"
puts $tracks "make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080"
puts $tracks [join [rule_track_lines] \n]
puts $tracks "make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048"
puts $tracks "make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048"
puts $tracks "make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036"
foreach row_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    puts $tracks "make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $row_offset -y_pitch 0.270"
}
puts $tracks "make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036"
close $tracks

set reserve [open $output/openRoad/track_reserve.tcl w]
puts $reserve "# Reserved track centres: layer, axis, first centre and period in um"
puts $reserve "set track_reserve {"
foreach {layer axis first period} [rule_track_reserve] { puts $reserve "    $layer $axis $first $period" }
puts $reserve "}"
close $reserve

# ------------------------------------------------------------------------------
# Padded masters
# ------------------------------------------------------------------------------
# The cells that the padding rule finds by query, listed from the cell LEFs
# for reference. A core cell with five or more pins other than supplies gets
# one site of padding on each side.
proc padded_masters {lef_file} {
    set masters {}
    set channel [open $lef_file]
    set master ""
    set class ""
    set pins 0
    set pin_use SIGNAL
    while {[gets $channel line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO {
                set master [lindex $words 1]
                set class ""
                set pins 0
            }
            CLASS {
                if {$master ne "" && $class eq ""} { set class [lindex $words 1] }
            }
            PIN {
                set pin_use SIGNAL
            }
            USE {
                set pin_use [string trimright [lindex $words 1] ";"]
            }
            END {
                set name [lindex $words 1]
                if {$master eq ""} continue
                if {$name eq $master} {
                    if {$class eq "CORE" && $pins >= $::rule_padded_pins} { lappend masters $master }
                    set master ""
                } elseif {$name ne "" && $pin_use ni {POWER GROUND}} {
                    incr pins
                    set pin_use SIGNAL
                }
            }
        }
    }
    close $channel
    return $masters
}

set padded {}
foreach flavour {R L SL} {
    lappend padded {*}[padded_masters $output/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}

set padding [open $output/openRoad/padded_masters.tcl w]
puts $padding "# Core cells with five or more signal and clock pins"
puts $padding "set padded_masters {"
foreach master [lsort $padded] { puts $padding "    $master" }
puts $padding "}"
close $padding

puts "platform copy: $output"
puts "padded masters: [llength $padded]"
