# ----------------------------------------------------------------------
# geometry.tcl    Floorplan measures shared by the layout scripts
# ----------------------------------------------------------------------

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc placement_site {} {
    set block [ord::get_db_block]
    foreach row [$block getRows] { return [$row getSite] }
    error "the block has no rows"
}

# Snap a coordinate (dbu) down onto the grid of the placement sites,
# counted from the core's lower-left corner.
proc snap_x {x} {
    set core  [[ord::get_db_block] getCoreArea]
    set width [[placement_site] getWidth]
    expr {[$core xMin] + (($x - [$core xMin]) / $width) * $width}
}

proc snap_y {y} {
    set core   [[ord::get_db_block] getCoreArea]
    set height [[placement_site] getHeight]
    expr {[$core yMin] + (($y - [$core yMin]) / $height) * $height}
}

# Keep-out in the southeast corner: a square of CCAL_KEEPOUT_ROWS rows
# on a side, whole rows and sites, reaching out to the die edges.
proc keepout_box {} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set die    [$block getDieArea]
    set height [[placement_site] getHeight]
    set side   [expr {$::env(CCAL_KEEPOUT_ROWS) * $height}]
    set west   [snap_x [expr {[$core xMax] - $side}]]
    list $west [$die yMin] [$die xMax] [expr {[$core yMin] + $side}]
}

proc find_instances {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    return $found
}

# The one SRAM macro inside a wrapper instance, such as u_cpl0.
proc sram_macro {wrapper} {
    set found {}
    foreach inst [find_instances "${wrapper}?u_macro"] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "expected one macro in $wrapper, found [llength $found]" }
    lindex $found 0
}

# Every SRAM macro inside a wrapper instance, by name: u_macro, or
# u_macro_0 upward where the wrapper holds several.
proc sram_macros {wrapper} {
    set found {}
    foreach inst [find_instances "${wrapper}?u_macro*"] {
        if {[[$inst getMaster] isBlock] && [regexp {u_macro(_\d+)?$} [$inst getName]]} { lappend found $inst }
    }
    if {![llength $found]} { error "no macro in $wrapper" }
    lsort -command compare_by_name $found
}

proc compare_by_name {a b} {
    string compare [$a getName] [$b getName]
}

# Every SRAM macro of the block, checked against the outline's count
proc all_srams {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    if {[llength $found] != $::env(CCAL_SRAM_COUNT)} {
        error "expected $::env(CCAL_SRAM_COUNT) SRAM macros, found [llength $found]"
    }
    return $found
}

# West edges (um) of the supply pairs on M9 as pdn.tcl lays them: the
# grid's offset places the first strap's centre line, VSS, and VDD
# follows 2.6 um east, so a pair is 4.2 um wide.
proc strap_pairs {} {
    set core   [[ord::get_db_block] getCoreArea]
    set pitch  10.8
    set centre [expr {([microns [$core xMax]] - [microns [$core xMin]]) / 2}]
    set offset [expr {fmod($centre - 2.1, $pitch)}]
    set pairs  {}
    for {set x [expr {[microns [$core xMin]] + $offset - 0.8}]} {$x + 4.2 < [microns [$core xMax]]} {set x [expr {$x + $pitch}]} {
        lappend pairs $x
    }
    return $pairs
}

# West and east ends (dbu) of the lane band on the narrow outline:
# east of the capture column (lanes) or from the core's west edge
# (rows), to CCAL_BAND_EAST_MARGIN short of the core's east edge
proc lane_band_x {} {
    set core [[ord::get_db_block] getCoreArea]
    set halo [dbu 2.0]
    if {$::env(CCAL_ARRANGEMENT) eq "lanes"} {
        set west [$core xMin]
        foreach inst [sram_macros u_cap0] { set west [expr {max($west, [[$inst getBBox] xMax])}] }
        set west [expr {$west + $halo}]
    } else {
        set west [expr {[$core xMin] + $halo}]
    }
    list $west [expr {[$core xMax] - [dbu $::env(CCAL_BAND_EAST_MARGIN)]}]
}

# South and north ends (dbu) of the lane band on the narrow outline:
# above the coupler row, up to the core's north edge (lanes) or to the
# row of capture and correlation stores (rows)
proc lane_band_y {} {
    set core   [[ord::get_db_block] getCoreArea]
    set halo   [dbu 2.0]
    set height [[placement_site] getHeight]
    set south  [$core yMin]
    foreach inst [concat [sram_macros u_cpl0] [sram_macros u_cpl1]] {
        set south [expr {max($south, [[$inst getBBox] yMax])}]
    }
    set south [snap_y [expr {$south + $halo + $height - 1}]]
    set north [$core yMax]
    if {$::env(CCAL_ARRANGEMENT) eq "rows"} {
        foreach inst [sram_macros u_cap0] { set north [expr {min($north, [[$inst getBBox] yMin])}] }
        set north [snap_y [expr {$north - $halo}]]
    }
    list $south $north
}
