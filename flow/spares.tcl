# ----------------------------------------------------------------------
# spares.tcl    Spare cell islands of ccal on a grid
# ----------------------------------------------------------------------

# The sliced registers go first, and the islands share the slicing
# script's survey of free sites, so that no island takes a sliced site.
source [file join [file dirname [info script]] slices.tcl]

namespace eval spares {
    variable blocked {}
    variable samples {}
    variable record  {}
}

# ======================================================================
# Blocked areas
# ======================================================================

# Macros with their halo, the keep-out, and each column of sliced
# registers with one micron around it
proc spares::survey {} {
    variable blocked
    set halo [dbu 2.0]
    foreach inst [all_srams] {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    lappend blocked [keepout_box]

    set margin [dbu 1.0]
    set columns {}
    foreach line $slices::record {
        lassign $line name x y
        set inst [[ord::get_db_block] findInst $name]
        set box  [$inst getBBox]
        set key  [$box xMin]
        if {[dict exists $columns $key]} {
            lassign [dict get $columns $key] west south east north
            dict set columns $key [list [expr {min($west, [$box xMin])}] [expr {min($south, [$box yMin])}] \
                                        [expr {max($east, [$box xMax])}] [expr {max($north, [$box yMax])}]]
        } else {
            dict set columns $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict for {key box} $columns {
        lassign $box west south east north
        lappend blocked [list [expr {$west - $margin}] [expr {$south - $margin}] \
                             [expr {$east + $margin}] [expr {$north + $margin}]]
    }
}

# The first boxes of the blocked list are the macros and the keep-out,
# where no register stands; the sliced columns follow.
proc spares::clear {west south east north {boxes end}} {
    variable blocked
    set core [[ord::get_db_block] getCoreArea]
    if {$west < [$core xMin] || $south < [$core yMin] || $east > [$core xMax] || $north > [$core yMax]} {
        return 0
    }
    foreach box [lrange $blocked 0 $boxes] {
        lassign $box bw bs be bn
        if {$west < $be && $east > $bw && $south < $bn && $north > $bs} { return 0 }
    }
    return 1
}

# ======================================================================
# Grid
# ======================================================================

# Tiles of PITCH_X by PITCH_Y um centred on the core, each sampled at 12
# by 10 points. A tile at least a third clear is a candidate, with its
# island aimed at the clear sample nearest the centre of its clear ones,
# so that a tile beside a macro puts its island into the channel. With
# CCAL_SPARE_AIM set to registers, the centre and the samples that the
# choice weighs take in the sliced columns too, where registers stand
# but no island can.
proc spares::tiles {pitch_x pitch_y} {
    variable samples
    set samples {}
    set field [expr {$::env(CCAL_SPARE_AIM) eq "registers" ? $::env(CCAL_SRAM_COUNT) : "end"}]
    set core    [[ord::get_db_block] getCoreArea]
    set columns [expr {int(ceil(double([$core dx]) / $pitch_x))}]
    set rows    [expr {int(ceil(double([$core dy]) / $pitch_y))}]
    set west0   [expr {[$core xMin] + ([$core dx] - $columns * $pitch_x) / 2}]
    set south0  [expr {[$core yMin] + ([$core dy] - $rows * $pitch_y) / 2}]

    set found {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set clear {}
            set open  {}
            for {set i 0} {$i < 12} {incr i} {
                for {set j 0} {$j < 10} {incr j} {
                    set x [expr {$west0 + $column * $pitch_x + ($i * 2 + 1) * $pitch_x / 24}]
                    set y [expr {$south0 + $row * $pitch_y + ($j * 2 + 1) * $pitch_y / 20}]
                    if {[clear $x $y [expr {$x + 1}] [expr {$y + 1}]]} { lappend clear [list $x $y] }
                    if {[clear $x $y [expr {$x + 1}] [expr {$y + 1}] $field]} { lappend open [list $x $y] }
                }
            }
            lappend samples {*}$open
            if {[llength $clear] * 3 < 120} continue

            set mean_x [expr {[tcl::mathop::+ {*}[lmap point $open {lindex $point 0}]] / [llength $open]}]
            set mean_y [expr {[tcl::mathop::+ {*}[lmap point $open {lindex $point 1}]] / [llength $open]}]
            set aim [lindex [lsort -real -index 0 [lmap point $clear {
                list [expr {hypot([lindex $point 0] - $mean_x, [lindex $point 1] - $mean_y)}] {*}$point
            }]] 0]
            lappend found [list $column $row [lindex $aim 1] [lindex $aim 2]]
        }
    }
    return $found
}

# Candidates are dropped one at a time until COUNT are left, each time
# the one whose loss adds least to the sum of squared distances from the
# clear samples to their nearest island.
proc spares::choose {candidates count} {
    variable samples
    while {[llength $candidates] > $count} {
        set loss [lrepeat [llength $candidates] 0.0]
        foreach point $samples {
            lassign $point x y
            set first inf
            set second inf
            set nearest -1
            set index 0
            foreach candidate $candidates {
                set distance [expr {hypot($x - [lindex $candidate 2], $y - [lindex $candidate 3])}]
                if {$distance < $first} {
                    set second $first
                    set first $distance
                    set nearest $index
                } elseif {$distance < $second} {
                    set second $distance
                }
                incr index
            }
            lset loss $nearest [expr {[lindex $loss $nearest] + $second * $second - $first * $first}]
        }
        set least 0
        for {set index 1} {$index < [llength $candidates]} {incr index} {
            if {[lindex $loss $index] < [lindex $loss $least]} { set least $index }
        }
        set candidates [lreplace $candidates $least $least]
    }
    return $candidates
}

# ======================================================================
# Islands
# ======================================================================

# Cells of island INDEX in the order of the island's bits, ties last
proc spares::cells {index} {
    set order {flop_0 flop_1 nand_0 nand_1 nand_2 nand_3 nor_0 nor_1 nor_2 nor_3 inv_0 inv_1
               aoi_0 aoi_1 oai_0 oai_1 xor xnor repair hold tie_high tie_low}
    set prefix "u_spare\\\[$index\\\].u_island."
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string first $prefix $name] != 0} continue
        set leaf [regsub {^u_} [lindex [split $name .] end] {}]
        set rank [lsearch -exact $order $leaf]
        if {$rank < 0} { error "unknown spare cell $name" }
        lappend cells [list $rank $inst]
    }
    lmap cell [lsort -integer -index 0 $cells] {lindex $cell 1}
}

# Two rows of cells, one site apart, split where the first row reaches
# half the island's width
proc spares::rows_of {cells} {
    set gap   [[placement_site] getWidth]
    set total 0
    foreach inst $cells { incr total [expr {[[$inst getMaster] getWidth] + $gap}] }
    set first {}
    set second {}
    set width 0
    foreach inst $cells {
        if {$width < $total / 2} {
            lappend first $inst
            incr width [expr {[[$inst getMaster] getWidth] + $gap}]
        } else {
            lappend second $inst
        }
    }
    list $first $second
}

proc spares::run_width {cells} {
    set gap [[placement_site] getWidth]
    set width 0
    foreach inst $cells { incr width [expr {[[$inst getMaster] getWidth] + $gap}] }
    return $width
}

proc spares::run_free {cells x y} {
    set gap [[placement_site] getWidth]
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {[slices::free $x $y $width] eq ""} { return 0 }
        incr x [expr {$width + $gap}]
    }
    return 1
}

proc spares::place_run {cells x y} {
    variable record
    set gap [[placement_site] getWidth]
    foreach inst $cells {
        set width  [[$inst getMaster] getWidth]
        set orient [slices::free $x $y $width]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend slices::occupied $y [list $x [expr {$x + $width}]]
        lappend record [format "%s %.3f %.3f %s" [$inst getName] [microns $x] [microns $y] $orient]
        incr x [expr {$width + $gap}]
    }
}

# The clear spot nearest the tile's centre, searched in steps of four
# sites and one row within half a pitch
proc spares::place_island {cells centre_x centre_y pitch_x pitch_y} {
    lassign [rows_of $cells] first second
    set site   [[placement_site] getWidth]
    set row    [[placement_site] getHeight]
    set width  [expr {max([run_width $first], [run_width $second])}]
    set spots  {}
    for {set dx [expr {-$pitch_x / 2}]} {$dx <= $pitch_x / 2} {incr dx [expr {4 * $site}]} {
        for {set dy [expr {-$pitch_y / 2}]} {$dy <= $pitch_y / 2} {incr dy $row} {
            lappend spots [list [expr {hypot($dx, $dy)}] $dx $dy]
        }
    }
    foreach spot [lsort -real -index 0 $spots] {
        lassign $spot - dx dy
        set x [snap_x [expr {$centre_x + $dx - $width / 2}]]
        set y [snap_y [expr {$centre_y + $dy - $row}]]
        if {![clear $x $y [expr {$x + $width}] [expr {$y + 2 * $row}]]} continue
        if {![run_free $first $x $y] || ![run_free $second $x [expr {$y + $row}]]} continue
        place_run $first $x $y
        place_run $second $x [expr {$y + $row}]
        return [list [expr {$x + $width / 2}] [expr {$y + $row}]]
    }
    error "no clear spot for a spare island near [microns $centre_x] [microns $centre_y]"
}

# ======================================================================
# Placement
# ======================================================================

spares::survey

set islands 0
while {[llength [spares::cells $islands]] > 0} { incr islands }
if {$islands == 0} { error "no spare islands in the netlist" }

# Islands are numbered from the southwest corner, column by column.
lassign $::env(CCAL_SPARE_PITCH) pitch_x pitch_y
set pitch_x [dbu $pitch_x]
set pitch_y [dbu $pitch_y]
set tiles   [spares::tiles $pitch_x $pitch_y]
if {[llength $tiles] < $islands} {
    error "[llength $tiles] grid tiles are clear enough for $islands spare islands"
}
set tiles [spares::choose $tiles $islands]

set index 0
set centres {}
foreach tile $tiles {
    lassign $tile column row x y
    set centre [spares::place_island [spares::cells $index] $x $y $pitch_x $pitch_y]
    lappend centres [format "island %d %d %d %.3f %.3f" $index $column $row {*}[lmap v $centre {microns $v}]]
    incr index
}

# ======================================================================
# Record
# ======================================================================

# The check after detailed placement compares every spare cell with its
# line here, and measures the registers' distance to the islands.
set channel [open $::env(RESULTS_DIR)/spares.txt w]
puts $channel [join $centres "\n"]
puts $channel [join $spares::record "\n"]
close $channel

puts "Spare islands: $islands, [llength $spares::record] cells"
