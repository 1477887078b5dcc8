#!/usr/bin/env tclsh
# ----------------------------------------------------------------------
# perturb.tcl    Timing model of ccal with planted faults
# ----------------------------------------------------------------------

# Usage: tclsh perturb.tcl MODEL.lib BAD.lib
# Faults, each beyond the model check's tolerance:
#   s_axis_tdata[5]   setup 30 ps longer
#   m_axis_tvalid     clock-to-output 25 ps longer
#   scan_in[2]        setup check dropped
#   clk               clock tree delay 20 ps longer
#   m_axis_tready     hold 10 ps shorter, an optimistic model

lassign $argv source target
if {$target eq ""} { error "usage: perturb.tcl MODEL.lib BAD.lib" }

set channel [open $source r]
set text    [read $channel]
close $channel

# Index of the brace that closes the one at start
proc closing {text start} {
    set depth 0
    for {set at $start} {$at < [string length $text]} {incr at} {
        switch -- [string index $text $at] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return $at } }
        }
    }
    error "unbalanced braces from $start"
}

# Start and end of the group that the pattern opens, after from
proc group {text pattern from} {
    if {![regexp -indices -start $from $pattern $text match]} { return {} }
    set open [string first "\{" $text [lindex $match 0]]
    list [lindex $match 0] [closing $text $open]
}

proc pin_group {text name} {
    set found [group $text "pin\\(\"[string map {[ \\[ ] \\]} $name]\"\\)\\s*\\\{" 0]
    if {![llength $found]} { error "the model has no pin $name" }
    return $found
}

# The timing groups of a pin of one timing type, last first
proc timing_groups {text name type} {
    lassign [pin_group $text $name] start end
    set found {}
    set at $start
    while {[llength [set range [group $text {timing\(\)\s*\{} $at]]] && [lindex $range 0] < $end} {
        if {[regexp "timing_type\\s*:\\s*$type\\s*;" [string range $text {*}$range]]} {
            set found [linsert $found 0 $range]
        }
        set at [expr {[lindex $range 1] + 1}]
    }
    if {![llength $found]} { error "pin $name has no $type group" }
    return $found
}

# Adds ps to every value of a group's delay and constraint tables,
# leaving its transitions
proc shift {text range ps} {
    lassign $range start end
    set body [string range $text $start $end]
    set result ""
    set at 0
    set pattern {(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w*\)\s*\{\s*values\("[^)]*"\)}
    foreach {match} [regexp -all -indices -inline $pattern $body] {
        lassign $match first last
        append result [string range $body $at [expr {$first - 1}]]
        set table  [string range $body $first $last]
        set split  [string first "values(" $table]
        set values [string range $table $split end]
        set values [regsub -all {\-?\d+(\.\d+)?(e-?\d+)?} $values "\[expr {\\0 + $ps}\]"]
        append result [string range $table 0 [expr {$split - 1}]] [subst -nobackslashes -novariables $values]
        set at [expr {$last + 1}]
    }
    append result [string range $body $at end]
    string replace $text $start $end $result
}

foreach range [timing_groups $text {s_axis_tdata[5]} setup_rising] { set text [shift $text $range 30] }
foreach range [timing_groups $text m_axis_tvalid rising_edge]      { set text [shift $text $range 25] }
foreach range [timing_groups $text clk max_clock_tree_path]        { set text [shift $text $range 20] }
foreach range [timing_groups $text {scan_in[2]} setup_rising]      { set text [string replace $text {*}$range ""] }
foreach range [timing_groups $text m_axis_tready hold_rising]       { set text [shift $text $range -10] }

file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "Perturbed model in $target"
