# ----------------------------------------------------------------------
# pins.tcl    Port placement of ccal by edge
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_west   [microns [$die xMin]]
set die_east   [microns [$die xMax]]
set die_south  [microns [$die yMin]]
set die_north  [microns [$die yMax]]
set core_north [microns [$core yMax]]
lassign [lmap value [keepout_box] {microns $value}] keepout_west - - keepout_north

# Ports of a bus in bit order, then single ports as named.
proc ports {args} {
    set names {}
    foreach pattern $args {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
        }
        if {![llength $matched]} { error "no port matches $pattern" }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Pins spread evenly along one edge between two positions (um), taking
# the given layers in turn.
proc spread_pins {names edge layers from to} {
    set die [[ord::get_db_block] getDieArea]
    set step [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set layer    [lindex $layers [expr {$index % [llength $layers]}]]
        set position [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list [microns [$die xMin]] $position] }
            east  { set location [list [microns [$die xMax]] $position] }
            south { set location [list $position [microns [$die yMin]]] }
            north { set location [list $position [microns [$die yMax]]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# ======================================================================
# West: capture and configuration stream
# ======================================================================

# Opposite the capture pair at the top of the west column. The span ends
# CCAL_WEST_PIN_MARGIN under the core's north edge, because the pair's
# top macro steps down as far as its pins' tracks take it (7 rows on
# the compact outline).
set capture_height [microns [[[lindex [sram_macros u_cap0] 0] getMaster] getHeight]]
set capture_south  [expr {$core_north - 2 * $capture_height - 2.0}]

spread_pins [ports s_axis_tvalid s_axis_tlast {s_axis_tdata*} s_axis_tready] \
    west {M4 M6} $capture_south [expr {$core_north - $::env(CCAL_WEST_PIN_MARGIN)}]

# ======================================================================
# East: result stream, north of the keep-out
# ======================================================================

spread_pins [ports m_axis_tvalid m_axis_tlast {m_axis_tdata*} m_axis_tready] \
    east {M4 M6} [expr {$keepout_north + 2.0}] [expr {$core_north - 1.0}]

# ======================================================================
# North: clock, reset and status
# ======================================================================

set centre [expr {($die_west + $die_east) / 2}]

place_pin -pin_name clk -layer M7 -location [list $centre $die_north] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$centre - 2.0}] $die_north] -force_to_die_boundary

spread_pins [ports sts_busy sts_irq sts_irq_clear {sts_group*} {sts_error*}] \
    north {M5 M7} [expr {$centre + 4.0}] [expr {$centre + 28.0}]

# ======================================================================
# South: scan
# ======================================================================

# Chains are stitched in eight stripes from west to east, and each
# stripe's pair of ports sits below it.
set chains [llength [ports {scan_in*}]]
set stripe [expr {($keepout_west - $die_west) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set middle [expr {$die_west + ($chain + 0.5) * $stripe}]
    place_pin -pin_name "scan_in\[$chain\]"  -layer M5 -location [list [expr {$middle - 0.5}] $die_south] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$middle + 0.5}] $die_south] -force_to_die_boundary
}

# The enable enters below the coupler channel, near the centre of the
# flops that its tree must reach.
place_pin -pin_name scan_en -layer M7 -location [list $centre $die_south] -force_to_die_boundary
