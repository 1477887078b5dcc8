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
