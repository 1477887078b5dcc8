# ----------------------------------------------------------------------
# macros.tcl    SRAM placement of ccal
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]

set core_west  [microns [$core xMin]]
set core_south [microns [$core yMin]]
set core_north [microns [$core yMax]]
set centre     [expr {([microns [$core xMin]] + [microns [$core xMax]]) / 2}]

# In R0 every fakeram has all its signal pins on the west edge (M4), read
# data at the south end and address and controls at the north end. MY
# turns the pins east, MX keeps them west with read data at the north
# end, and R180 turns them east with read data at the north end.
#
# A macro goes on the placement grid, on the nearest row at which its
# pins also lie on M4 tracks; for a given orientation that is every
# eighth row.
set ::m4_tracks [lsort -integer -unique [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]]

proc pins_on_track {inst} {
    set box [[$inst findITerm clk] getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    expr {[lsearch -sorted -integer $::m4_tracks $centre] >= 0}
}

# A row that would bring the macro within a micron of one already placed
# is passed over.
proc crowded {inst x y} {
    set master  [$inst getMaster]
    set spacing [dbu 1.0]
    foreach other [[ord::get_db_block] getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock] || [$other getPlacementStatus] ne "FIRM"} continue
        set box [$other getBBox]
        if {$x < [$box xMax] + $spacing && $x + [$master getWidth] + $spacing > [$box xMin]
                && $y < [$box yMax] + $spacing && $y + [$master getHeight] + $spacing > [$box yMin]} {
            return 1
        }
    }
    return 0
}

proc place_sram {wrapper x y orientation} {
    place_instance [sram_macro $wrapper] $wrapper $x $y $orientation
}

proc place_instance {inst label x y orientation} {
    set core   [[ord::get_db_block] getCoreArea]
    set height [[$inst getMaster] getHeight]
    set row    [[placement_site] getHeight]
    set x      [snap_x [dbu $x]]
    set y      [snap_y [dbu $y]]
    set placed 0
    foreach shift {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7} {
        set row_y [expr {$y + $shift * $row}]
        if {$row_y < [$core yMin] || $row_y + $height > [$core yMax]} continue
        if {[crowded $inst $x $row_y]} continue
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $row_y]] \
            -orientation $orientation -exact
        if {[pins_on_track $inst]} { set placed 1; break }
    }
    if {!$placed} { error "no row puts the pins of $label on M4 tracks" }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-8s %-5s %8.3f %8.3f  %8.3f %8.3f" $label $orientation \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc macro_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

# The narrow outline's 32-bit macros have an arrangement script of their
# own.
if {$::env(CCAL_ARRANGEMENT) in {lanes rows}} {
    source [file join [file dirname [info script]] macros_narrow.tcl]
    return
}

lassign [macro_size fakeram_256x64]  width  capture_height
lassign [macro_size fakeram_256x128] -      coupler_height

# Space between neighbouring macros, and the coupler channel
set gap     2.0
set channel 12.0

# ======================================================================
# West column: capture pair, pins east toward the ingest
# ======================================================================

set column [expr {$core_west + 5.0}]

place_sram u_cap0 $column [expr {$core_north - $capture_height}] MY
place_sram u_cap1 $column [expr {$core_north - 2 * $capture_height - $gap}] MY

# ======================================================================
# Coupler pair facing across the channel
# ======================================================================

set channel_west [expr {$centre - $channel / 2}]
set channel_east [expr {$centre + $channel / 2}]
set arrangement  $::env(CCAL_ARRANGEMENT)

if {$arrangement eq "north"} {
    # Pair on the north edge with both read ports at the south end of the
    # channel, over the lanes' band along the south edge. The correlation
    # store and the workspace stand on the north edge beside the pair, so
    # that the band runs clear from the west edge to the keep-out.
    place_sram u_cpl0 [expr {$channel_west - $width}] [expr {$core_north - $coupler_height}] MY
    place_sram u_cpl1 $channel_east [expr {$core_north - $coupler_height}] R0
    place_sram u_corr [expr {$channel_west - 2 * $width - $gap}] [expr {$core_north - $capture_height}] R0
    lassign [macro_size fakeram7_128x64] - workspace_height
    place_sram u_ws [expr {$channel_east + $width + $gap}] [expr {$core_north - $workspace_height}] MY
} else {
    # South edge, both read ports at the north end of the channel, nearest
    # the lanes above the pair.
    place_sram u_cpl0 [expr {$channel_west - $width}] $core_south R180
    place_sram u_cpl1 $channel_east $core_south MX

    # Three capture-sized macros fit the column only in a core of 130 um
    # or more; otherwise the store stands back to back with u_cpl0, pins
    # west toward the correlator and read data at the north end.
    set column_bottom [expr {$core_north - 3 * $capture_height - 2 * $gap}]
    if {$column_bottom >= $core_south} {
        place_sram u_corr $column $column_bottom MY
    } else {
        place_sram u_corr [expr {$channel_west - 2 * $width - $gap}] $core_south MX
    }

    # Workspace east of the pair, pins east toward the solver
    place_sram u_ws [expr {$channel_east + $width + $gap}] $core_south R180
}
