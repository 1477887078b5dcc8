# ----------------------------------------------------------------------
# def_edit.tcl    Text edits of a layout DEF or netlist copy
# ----------------------------------------------------------------------

# Shared by the deliberate test bugs of this folder. Each edit must
# match exactly once, so that a fault that no longer applies stops the
# build instead of planting nothing.

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Replaces the one match of a regular expression
proc replace_once {path pattern replacement} {
    set text [read_text $path]
    set count [regsub -all -line -- $pattern $text $replacement edited]
    if {$count != 1} {
        puts stderr "deliberate test bug: '$pattern' matches $count times in $path, not once"
        exit 1
    }
    write_text $path $edited
    puts "deliberate test bug planted in $path"
}

# The groups of the first match of a regular expression, so that a
# fault names a cell or net of the layout at hand
proc first_match {path pattern {groups 1}} {
    set found [regexp -inline -line -- $pattern [read_text $path]]
    if {![llength $found]} {
        puts stderr "deliberate test bug: '$pattern' matches nothing in $path"
        exit 1
    }
    return [lrange $found 1 $groups]
}

# The build folder of the outline at hand, build/ccal unless named, and
# the flow variant of its layout, base unless named (clear is the
# metal-only change of release 1.6)
set build   [lindex [concat $argv build/ccal] 0]
set variant [lindex [concat [lrange $argv 1 end] base] 0]
set results $build/flow/results/asap7/ccal/$variant
