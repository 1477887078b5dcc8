# ----------------------------------------------------------------------
# pin_table.tcl    Pin and supply strap tables from the abstract
# ----------------------------------------------------------------------

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh pin_table.tcl ABSTRACT.lef TABLE.rst"
    exit 2
}
lassign $argv lef_file table_file

proc fail {text} {
    puts stderr "pin_table: $text"
    exit 1
}

# Coordinates are kept in database units (1 nm), so that sorting and
# centres are exact.
proc dbu {value} {
    if {![string is double -strict $value]} { fail "'$value' is not a coordinate" }
    expr {round($value * 1000)}
}

# A centre in half database units, written with as many decimals as it needs
proc centre {twice} {
    if {$twice % 2} {
        format %.4f [expr {$twice / 2000.0}]
    } else {
        format %.3f [expr {$twice / 2000.0}]
    }
}

proc microns {value} {
    format %.3f [expr {$value / 1000.0}]
}

proc short {value} {
    string trimright [string trimright [microns $value] 0] .
}

# ======================================================================
# Tokens
# ======================================================================

if {![file readable $lef_file]} { fail "cannot read $lef_file" }
set channel [open $lef_file r]
set text [read $channel]
close $channel

regsub -all -line {#.*$} $text {} text
regsub -all {;} $text { ; } text
set tokens [regexp -all -inline {\S+} $text]
set count  [llength $tokens]
set index  0

proc next {} {
    global tokens index count
    if {$index >= $count} { fail "abstract ends inside a statement" }
    set token [lindex $tokens $index]
    incr index
    return $token
}

proc statement {} {
    set words {}
    while {[set token [next]] ne ";"} { lappend words $token }
    return $words
}

proc expect {word} {
    set token [next]
    if {$token ne $word} { fail "expected '$word', found '$token'" }
}

# ======================================================================
# Macro
# ======================================================================

set macro  ""
set width  ""
set height ""
set pins   {}

proc read_pin {name} {
    global pins
    set direction ""
    set use       SIGNAL
    set shapes    {}
    while {1} {
        set token [next]
        switch -glob -- $token {
            DIRECTION { set direction [lindex [statement] 0] }
            USE       { set use [lindex [statement] 0] }
            SHAPE     { statement }
            ANTENNA*  { statement }
            PORT {
                set layer ""
                while {[set token [next]] ne "END"} {
                    switch -- $token {
                        LAYER {
                            set words [statement]
                            if {[llength $words] != 1} { fail "pin $name: layer rule '$words' is not read" }
                            set layer [lindex $words 0]
                        }
                        RECT {
                            set words [statement]
                            if {[llength $words] != 4} { fail "pin $name: rectangle '$words' is not read" }
                            if {$layer eq ""} { fail "pin $name: rectangle before any layer" }
                            lassign [lmap word $words {dbu $word}] x0 y0 x1 y1
                            lappend shapes [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                                                        [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
                        }
                        default { fail "pin $name: port statement $token is not read" }
                    }
                }
            }
            END {
                set closing [next]
                if {$closing ne $name} { fail "pin $name closed as $closing" }
                break
            }
            default { fail "pin $name: statement $token is not read" }
        }
    }
    if {$direction eq ""} { fail "pin $name has no direction" }
    if {$use ni {SIGNAL CLOCK ANALOG POWER GROUND}} { fail "pin $name has use $use" }
    if {![llength $shapes]} { fail "pin $name has no shape" }
    if {[dict exists $pins $name]} { fail "pin $name is defined twice" }
    dict set pins $name [list $direction $use $shapes]
}

while {$index < $count} {
    set token [next]
    if {$token eq "PROPERTYDEFINITIONS"} {
        while {[next] ne "END"} {}
        expect PROPERTYDEFINITIONS
    }
    if {$token ne "MACRO"} { continue }
    if {$macro ne ""} { fail "abstract holds more than one macro ($macro, [lindex $tokens $index])" }
    set macro [next]
    while {[set token [next]] ne "END"} {
        switch -- $token {
            SIZE {
                set words [statement]
                if {[llength $words] != 3 || [lindex $words 1] ne "BY"} { fail "macro size '$words' is not read" }
                set width  [dbu [lindex $words 0]]
                set height [dbu [lindex $words 2]]
            }
            ORIGIN {
                set words [statement]
                if {[dbu [lindex $words 0]] != 0 || [dbu [lindex $words 1]] != 0} {
                    fail "macro origin is at '$words', not at 0 0"
                }
            }
            PIN { read_pin [next] }
            OBS { while {[next] ne "END"} {} }
            default { statement }
        }
    }
    expect $macro
}

if {$macro eq ""} { fail "$lef_file holds no macro" }
if {$width eq ""} { fail "macro $macro has no size" }

# ======================================================================
# Signal pins
# ======================================================================

set edge_order {north east south west}
set rows {}
foreach name [lsort -dictionary [dict keys $pins]] {
    lassign [dict get $pins $name] direction use shapes
    if {$use in {POWER GROUND}} { continue }
    if {[llength $shapes] != 1} { fail "pin $name has [llength $shapes] shapes, not one" }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1

    set edges {}
    if {$y1 == $height} { lappend edges north }
    if {$x1 == $width}  { lappend edges east }
    if {$y0 == 0}       { lappend edges south }
    if {$x0 == 0}       { lappend edges west }
    if {[llength $edges] != 1} {
        fail "pin $name ([microns $x0] [microns $y0] [microns $x1] [microns $y1]) touches edges {$edges}, not one"
    }
    set edge [lindex $edges 0]

    set twice_x [expr {$x0 + $x1}]
    set twice_y [expr {$y0 + $y1}]
    set along [expr {$edge in {north south} ? $twice_x : $twice_y}]
    lappend rows [list [lsearch $edge_order $edge] $along $name [string tolower $direction] \
                       $edge $layer [centre $twice_x] [centre $twice_y]]
}
if {![llength $rows]} { fail "macro $macro has no signal pin" }
set rows [lsort -dictionary -index 2 $rows]
set rows [lsort -integer -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

# ======================================================================
# Supply straps
# ======================================================================

# Straps of a net are grouped by layer and width. Only vertical straps
# are tabled; any other supply shape stops the table.
set groups {}
foreach name [lsort [dict keys $pins]] {
    lassign [dict get $pins $name] direction use shapes
    if {$use ni {POWER GROUND}} { continue }
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$y1 - $y0 <= $x1 - $x0} {
            fail "supply pin $name has a shape on $layer that is not a vertical strap"
        }
        dict lappend groups [list $name $layer [expr {$x1 - $x0}]] [list [expr {$x0 + $x1}] $y0 $y1]
    }
}
if {![dict size $groups]} { fail "macro $macro has no supply pin" }

set keys [lsort -integer -decreasing -index 2 [dict keys $groups]]
set keys [lsort -index 1 $keys]
set keys [lsort -index 0 $keys]
set straps {}
foreach key $keys {
    lassign $key net layer strap_width
    set members [lsort -integer -index 0 [dict get $groups $key]]
    set centres [lmap member $members {lindex $member 0}]
    set low  [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
    set high [tcl::mathfunc::max {*}[lmap member $members {lindex $member 2}]]

    set gaps {}
    for {set i 1} {$i < [llength $centres]} {incr i} {
        lappend gaps [expr {[lindex $centres $i] - [lindex $centres $i-1]}]
    }
    set gaps [lsort -integer -unique $gaps]
    # Two straps give a distance, not a pitch
    if {[llength $centres] < 3} {
        set pitch ""
    } elseif {[llength $gaps] == 1} {
        set pitch [centre [lindex $gaps 0]]
    } else {
        set pitch "[centre [lindex $gaps 0]] to [centre [lindex $gaps end]]"
    }
    lappend straps [list $net $layer [llength $centres] [centre [lindex $centres 0]] \
                         [centre [lindex $centres end]] $pitch [microns $strap_width] \
                         "[microns $low] to [microns $high]"]
}

# ======================================================================
# Table
# ======================================================================

proc wrap {text} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 76} {
            lappend lines $line
            set line $word
        } elseif {$line eq ""} {
            set line $word
        } else {
            append line " $word"
        }
    }
    lappend lines $line
    join $lines "\n"
}

proc table {header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set i 0
        foreach cell $row {
            lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]
            incr i
        }
    }
    set rule [join [lmap size $widths {string repeat = $size}] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] [list {}] $rows] {
        if {![llength $row]} { lappend lines $rule ; continue }
        set cells {}
        foreach cell $row size $widths { lappend cells [format %-*s $size $cell] }
        lappend lines [string trimright [join $cells "  "]]
    }
    lappend lines $rule
    join $lines "\n"
}

set pin_rows [lmap row $rows {
    lassign $row order along name direction edge layer x y
    list "``$name``" $direction $edge $layer $x $y
}]

set banner [string repeat - 70]
set title  [expr {[string match *compact* [file tail $table_file]] ? "Organettor-CCAL compact outline pin table" : "Organettor-CCAL pin table"}]
set out {}
lappend out ".. $banner"
lappend out ".. [file tail $table_file]    Generated by scripts/pin_table.tcl from the abstract, do not edit"
lappend out ".. $banner"
lappend out ""
lappend out [string repeat = [string length $title]]
lappend out $title
lappend out [string repeat = [string length $title]]
lappend out ""
lappend out "1 Signal pins"
lappend out "============="
lappend out ""
lappend out [wrap "The abstract of ``$macro`` has an outline of [short $width] x [short $height] um\
and [llength $rows] signal pins, each one shape on the outline. The pins are\
listed below by edge (north, east, south, west), along the north and south\
edges by x and along the east and west edges by y. Coordinates are the\
centres of the pin shapes in um from the southwest corner of the outline."]
lappend out ""
lappend out [table {Pin Direction Edge Layer {x (um)} {y (um)}} $pin_rows]
lappend out ""
lappend out "2 Supply straps"
lappend out "==============="
lappend out ""
lappend out [wrap "The supply pins are vertical straps, grouped below by net, layer and\
width. Positions and pitch are those of the strap centres, and a group of\
two straps has no pitch."]
lappend out ""
lappend out [table {Net Layer Count {First x (um)} {Last x (um)} {Pitch (um)} {Width (um)} {Span in y (um)}} $straps]

# Written only once the whole table stands
set channel [open $table_file w]
puts $channel [join $out "\n"]
close $channel
puts "pin_table: [llength $rows] signal pins and [llength $straps] strap groups written to $table_file"
