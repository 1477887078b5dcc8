# ----------------------------------------------------------------------
# macros_narrow.tcl    SRAM placement on 32-bit macros
# ----------------------------------------------------------------------

# Sourced by macros.tcl, whose procedures place each macro on a row
# that puts its pins on M4 tracks.
set arrangement $::env(CCAL_ARRANGEMENT)
set core_east   [microns [$core xMax]]
set pairs       [strap_pairs]
set gap         2.0

lassign [macro_size fakeram7_256x32] slice_width slice_height
lassign [macro_size fakeram7_128x64] workspace_width workspace_height

# A 32-bit macro is 8.36 um wide, and a supply pair 4.2 um, so a macro
# is crossed by both nets only with its west edge within 4.16 um west of
# the pair's west edge. The macro is centred on the pair unless the core
# edge stops it.
proc slice_x {pair} {
    set x [expr {max($pair - 2.08, $::core_west)}]
    if {$x > $pair || $x < $pair - 4.16} { error "no macro position crosses the pair at $pair um" }
    return $x
}

# Two slices of one store facing each other across a channel of one
# pair pitch less the slice: the west one turns its pins east (MY, read
# data south, or R180, read data north), the east one keeps them west
# (R0 or MX).
proc place_facing {west east pair y read_north} {
    set pitch 10.8
    set east_pair [expr {$pair + 2 * $pitch}]
    if {$read_north} {
        place_instance $west [$west getName] [slice_x $pair] $y R180
        place_instance $east [$east getName] [slice_x $east_pair] $y MX
    } else {
        place_instance $west [$west getName] [slice_x $pair] $y MY
        place_instance $east [$east getName] [slice_x $east_pair] $y R0
    }
}

# ======================================================================
# Capture and correlation stores
# ======================================================================

# Each store's two slices face one channel. In the lanes arrangement the
# three stores stand in a column on the west edge, capture pair at the
# top as on the full size; in the rows arrangement they stand in a row
# along the north edge from the west corner.
set stores {u_cap0 u_cap1 u_corr}

if {$arrangement eq "lanes"} {
    set index 0
    foreach store $stores {
        lassign [sram_macros $store] low high
        set y [expr {$core_north - $slice_height - $index * ($slice_height + $gap)}]
        place_facing $low $high [lindex $pairs 0] $y 0
        incr index
    }
} else {
    set index 0
    foreach store $stores {
        lassign [sram_macros $store] low high
        place_facing $low $high [lindex $pairs [expr {3 * $index}]] [expr {$core_north - $slice_height}] 0
        incr index
    }
}

# ======================================================================
# Coupler slices under their lanes
# ======================================================================

# Lane k reads slice k of both coupler stores, so slice k of u_cpl0 and
# of u_cpl1 face one channel on the south edge below lane k, read data
# at the north end. The pairs take the supply pairs that bring their
# centres nearest their lanes' (least sum of squares), each east of the
# one before and all clear of the keep-out.
lassign [lane_band_x] band_west band_east
set band_west    [microns $band_west]
set band_east    [microns $band_east]
set lanes        [llength [sram_macros u_cpl0]]
set lane_width   [expr {($band_east - $band_west) / $lanes}]
set keepout_west [microns [lindex [keepout_box] 0]]
set span         [expr {2 * 10.8 + $slice_width}]

proc choose_pairs {lane after} {
    global lanes band_west lane_width span gap keepout_west pairs
    if {$lane == $lanes} { return [list 0.0 {}] }
    set centre [expr {$band_west + ($lane + 0.5) * $lane_width}]
    set best {}
    foreach pair $pairs {
        set west [slice_x $pair]
        if {$west < $after + $gap || $west + $span + $gap > $keepout_west} continue
        set rest [choose_pairs [expr {$lane + 1}] [expr {$west + $span}]]
        if {![llength $rest]} continue
        set cost [expr {pow($west + $span / 2 - $centre, 2) + [lindex $rest 0]}]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost [concat $pair [lindex $rest 1]]]
        }
    }
    return $best
}

set choice [choose_pairs 0 [expr {$band_west - $gap}]]
if {![llength $choice]} { error "no supply pairs take the coupler slices of $lanes lanes" }

for {set lane 0} {$lane < $lanes} {incr lane} {
    set pair [lindex $choice 1 $lane]
    place_facing [lindex [sram_macros u_cpl0] $lane] [lindex [sram_macros u_cpl1] $lane] $pair $core_south 1
    puts [format "lane %d: centre %.1f um, coupler slices centred at %.1f um" $lane \
        [expr {$band_west + ($lane + 0.5) * $lane_width}] [expr {[slice_x $pair] + $span / 2}]]
}

# ======================================================================
# Workspace
# ======================================================================

# On the north edge, over the band's centre but clear of the clock pin
# (lanes), or back to back with the correlation store (rows), read data
# south and pins east
set centre [expr {($band_west + $band_east) / 2}]
if {$arrangement eq "lanes"} {
    place_instance [sram_macro u_ws] u_ws [expr {$centre - $workspace_width - 4.0}] \
        [expr {$core_north - $workspace_height}] MY
} else {
    set store_east [microns [[[lindex [sram_macros u_corr] end] getBBox] xMax]]
    place_instance [sram_macro u_ws] u_ws [expr {max($centre, $store_east) + 4.0}] \
        [expr {$core_north - $workspace_height}] MY
}

all_srams
