# ----------------------------------------------------------------------
# slices.tcl    Bit-sliced lane registers of ccal
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]

namespace eval slices {
    variable rows     {}
    variable occupied {}
    variable record   {}
}

# ======================================================================
# Free sites
# ======================================================================

# Row pieces and the cells already placed in them (taps, end caps), by
# row height, so that each register lands on a free, legal site.
proc slices::survey {} {
    variable rows
    variable occupied
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {PLACED FIXED FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y [[placement_site] getHeight]} {
            dict lappend occupied $y [list [$box xMin] [$box xMax]]
        }
    }
}

proc slices::free {x y width} {
    variable rows
    variable occupied
    set inside ""
    foreach piece [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}] {
        lassign $piece west east orient
        if {$x >= $west && $x + $width <= $east} { set inside $orient }
    }
    if {$inside eq ""} { return "" }
    foreach span [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}] {
        lassign $span west east
        if {$x < $east && $x + $width > $west} { return "" }
    }
    return $inside
}

# Place a register at the first free site from x eastward in the row at y.
proc slices::place {inst x y} {
    variable occupied
    variable record
    set step  [[placement_site] getWidth]
    set width [[$inst getMaster] getWidth]
    set x [snap_x $x]
    for {set tries 0} {$tries < 200} {incr tries} {
        set orient [free $x $y $width]
        if {$orient ne ""} {
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict lappend occupied $y [list $x [expr {$x + $width}]]
            lappend record [format "%s %.3f %.3f %s" [$inst getName] [microns $x] [microns $y] $orient]
            return
        }
        incr x $step
    }
    error "no free site near [microns $x] [microns $y] for [$inst getName]"
}

# ======================================================================
# Registers by lane, word and bit
# ======================================================================

# Flop names read gen_lane[L].u_lane.WORD[BIT] once their escapes and
# the synthesis suffix are taken off.
proc slices::registers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set name [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}]
        if {![regexp {^gen_lane\[(\d+)\]\.u_lane\.(.+)\[(\d+)\]$} $name -> lane word bit]} continue
        dict set found $lane $word $bit $inst
    }
    return $found
}

slices::survey
set registers [slices::registers]
set lanes     [lsort -integer [dict keys $registers]]

# ======================================================================
# Lane regions
# ======================================================================

# The band beside the coupler pair, split into one region per lane from
# west to east. Above a pair on the south edge it runs from the west
# column to CCAL_BAND_EAST_MARGIN short of the core's east edge, where
# spare islands then find room beside the last lane's accumulators;
# below a pair on the north edge, from the core's west edge to the
# keep-out.
set core       [[ord::get_db_block] getCoreArea]
set halo       [dbu 2.0]
set row_height [[placement_site] getHeight]

if {$::env(CCAL_ARRANGEMENT) in {lanes rows}} {
    lassign [lane_band_x] band_west band_east
    lassign [lane_band_y] band_south band_north
} elseif {$::env(CCAL_ARRANGEMENT) eq "north"} {
    set band_west  [expr {[$core xMin] + $halo}]
    set band_east  [expr {[lindex [keepout_box] 0] - $halo}]
    set band_south [$core yMin]
    set band_north [snap_y [expr {[[[sram_macro u_cpl0] getBBox] yMin] - $halo}]]
} else {
    set band_west  [expr {[[[sram_macro u_cap0] getBBox] xMax] + $halo}]
    set band_east  [expr {[$core xMax] - [dbu $::env(CCAL_BAND_EAST_MARGIN)]}]
    set band_south [snap_y [expr {[[[sram_macro u_cpl0] getBBox] yMax] + $halo + $row_height - 1}]]
    set band_north [$core yMax]
}
set lane_width [expr {($band_east - $band_west) / [llength $lanes]}]

# Columns: the three operands at the west side of a region, then one
# column per accumulator slot, real bits 0 to 39 from the bottom and
# imaginary bits above them. Bit i of every slot shares a row with the
# adder and read multiplexer of bit i.
set pitch  [dbu 2.16]
set margin [dbu 1.08]

foreach lane $lanes {
    set words [dict get $registers $lane]
    set west  [expr {$band_west + $lane * $lane_width}]
    set east  [expr {$west + $lane_width}]

    set column 0
    foreach word {operand_a operand_b operand_init} {
        if {![dict exists $words $word]} { error "lane $lane has no $word" }
        set bits   [dict get $words $word]
        set bottom [snap_y [expr {($band_south + $band_north - [dict size $bits] * $row_height) / 2}]]
        dict for {bit inst} $bits {
            slices::place $inst [expr {$west + $margin + $column * $pitch}] [expr {$bottom + $bit * $row_height}]
        }
        incr column
    }

    set slots  [lsort -integer [lmap word [dict keys $words] {
        if {![regexp {^gen_acc\[(\d+)\]\.acc_re$} $word -> slot]} continue
        set slot
    }]]
    set height [expr {80 * $row_height}]
    set bottom [snap_y [expr {($band_south + $band_north - $height) / 2}]]
    set first  [expr {$east - $margin - [llength $slots] * $pitch}]

    foreach slot $slots {
        set x [expr {$first + $slot * $pitch}]
        dict for {bit inst} [dict get $words "gen_acc\[$slot\].acc_re"] {
            slices::place $inst $x [expr {$bottom + $bit * $row_height}]
        }
        dict for {bit inst} [dict get $words "gen_acc\[$slot\].acc_im"] {
            slices::place $inst $x [expr {$bottom + (40 + $bit) * $row_height}]
        }
    }
}

# ======================================================================
# Record
# ======================================================================

# The check after detailed placement compares every register with this.
set channel [open $::env(RESULTS_DIR)/slices.txt w]
puts $channel [join $slices::record "\n"]
close $channel

puts "Sliced registers: [llength $slices::record] in [llength $lanes] lanes"
