# ----------------------------------------------------------------------
# settings.tcl    Strict reader of the flow's make settings
# ----------------------------------------------------------------------

# Settings from make files, as a dict: NAME = value and export NAME =
# value define a setting, while include, := assignments, comments and
# blank lines are passed over. Any other line, a name set twice in one
# file or across the files, a needed name left unset and a figure that
# is not a list of numbers of the needed length raise an error that
# lists every problem, one a line. Needed names come as pairs of name
# and count of numbers, 0 for a text setting.
proc read_settings {files needed} {
    set settings {}
    set origin   {}
    set problems {}
    foreach file $files {
        set channel [open $file r]
        set lines [split [read $channel] "\n"]
        close $channel

        # joined continuation lines, comments cut
        set number 0
        set text ""
        foreach line $lines {
            incr number
            if {$text eq ""} { set first $number }
            if {[regexp {^(.*)\\$} $line -> head]} {
                append text $head " "
                continue
            }
            append text $line
            set statement [string trim [regsub {#.*$} $text ""]]
            set text ""
            set place "[file tail $file]:$first"

            if {$statement eq "" || [regexp {^-?include\s} $statement]} continue
            if {[regexp {^(export\s+)?\w+\s*::?=} $statement]} continue
            if {![regexp {^(?:export\s+)?(\w+)\s*=\s*(.*)$} $statement -> name value]} {
                lappend problems "$place not read: $statement"
                continue
            }
            if {[dict exists $origin $name]} {
                lappend problems "$name set twice, at [dict get $origin $name] and $place"
                continue
            }
            dict set origin $name $place
            dict set settings $name [string trim $value]
        }
    }

    foreach {name count} $needed {
        if {![dict exists $settings $name]} {
            lappend problems "$name set in none of [join [lmap file $files {file tail $file}] {, }]"
            continue
        }
        set value [dict get $settings $name]
        if {!$count} {
            if {$value eq ""} { lappend problems "$name is empty" }
            continue
        }
        set numbers 0
        foreach item $value {
            if {[string is double -strict $item]} { incr numbers }
        }
        if {[llength $value] != $count || $numbers != $count} {
            lappend problems "$name is '$value', not $count numbers"
        }
    }

    if {[llength $problems]} { error [join $problems "\n"] }
    return $settings
}
