# ----------------------------------------------------------------------
# cts_repair.tcl    SRAM clocks, port budgets and repair after the tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] cones.tcl]
source [file join [file dirname [info script]] tree_balance.tcl]

set block [ord::get_db_block]

# ======================================================================
# Register tree
# ======================================================================

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Buffers of the ungated tree whose nets reach register clock pins. The
# walk stops at the clock gates, because the SRAMs are clocked freely.
set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set next [output_of $inst]
            if {$next ne "NULL"} { lappend nets $next }
        } elseif {[string match SDFH* $master]} {
            incr registers
        }
    }
    set driver [driver_of $net]
    if {$registers && $driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        lappend leaves $driver
    }
}
if {![llength $leaves]} { error "no buffer of the tree drives registers" }
puts "Leaf buffers of the ungated tree: [llength $leaves]"

# ======================================================================
# Gates of a critical family on one leaf buffer
# ======================================================================

# The gates of each group that flow/cts_prepare.tcl set side by side
# take the clock from the net of the group's first gate, since the tree
# builder may have split them between neighbouring buffers.
set rehung 0
foreach group $::shared_gate_groups {
    set first [$block findInst [lindex $group 0]]
    set net   [[$first findITerm CLK] getNet]
    foreach name [lrange $group 1 end] {
        set pin [[$block findInst $name] findITerm CLK]
        if {[$pin getNet] eq $net} continue
        $pin disconnect
        $pin connect $net
        incr rehung
    }
}
puts "Family clock gates moved onto their group's leaf: $rehung"

# ======================================================================
# SRAM clocks onto the register tree
# ======================================================================

# Each SRAM gets a buffer fed from the input of the nearest leaf buffer,
# so its clock arrives with the registers'. The SRAM clock pin has 25 fF,
# more than a leaf's cluster, so the buffer is a BUFx8 of the leaf's
# threshold. It stands on the pin's side of the macro, beyond the halo.
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne "NULL"} continue

    set box   [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set nearest ""
    set best    ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best} {
            set best    $distance
            set nearest $leaf
        }
    }

    set master [[ord::get_db] findMaster [regsub {^BUFx\d+f?} [[$nearest getMaster] getName] BUFx8]]
    set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$index"]
    set net    [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net

    set macro [$inst getBBox]
    if {$pin_x > ([$macro xMin] + [$macro xMax]) / 2} {
        set x [expr {[$macro xMax] + [dbu 2.5]}]
    } else {
        set x [expr {[$macro xMin] - [dbu 2.5] - [$master getWidth]}]
    }
    $buffer setLocation [snap_x $x] [snap_y $pin_y]
    $buffer setPlacementStatus PLACED

    puts [format "SRAM clock: %s from %s (%s), %.1f um away" [$inst getName] \
        [$nearest getName] [$master getName] [microns $best]]
    incr index
}
global_connect

# ======================================================================
# Tree buffers near a supply strap
# ======================================================================

# A row piece that ends at a macro halo is fed only from the last M9
# strap that crosses it. A tree buffer, which switches at every edge,
# near the far end of such a stub drew the ground rail 2.2 % down, so
# every tree buffer is moved to within half a strap pitch of a strap of
# its own row piece. Detailed placement then makes room for it.
set ground NULL
foreach net [$block getNets] {
    if {[$net getSigType] eq "GROUND"} { set ground $net }
}
if {$ground eq "NULL"} { error "no ground net" }

set straps {}
foreach swire [$ground getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9" || [$box getDX] > [$box getDY]} continue
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set straps [lsort -integer -unique $straps]
if {![llength $straps]} { error "no M9 ground straps found" }

# A strap that overhangs the end of a row piece gets no stack down to
# it: on the compact outline a buffer under such a strap, at the halo of
# a capture macro, drew the ground rail 3.0 % down.
set reach      [expr {[dbu 10.8] / 2}]
set half_strap [dbu 0.8]
set moved 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [output_of $inst]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue

    lassign [$inst getLocation] x y
    set width  [[$inst getMaster] getWidth]
    set centre [expr {$x + $width / 2}]
    set piece  ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && $x + $width <= [$box xMax]} { set piece $box }
    }
    if {$piece eq ""} continue

    set nearest ""
    foreach strap $straps {
        if {$strap - $half_strap < [$piece xMin] || $strap + $half_strap > [$piece xMax]} continue
        if {$nearest eq "" || abs($strap - $centre) < abs($nearest - $centre)} { set nearest $strap }
    }
    if {$nearest eq "" || abs($nearest - $centre) <= $reach} continue

    set target [expr {$centre < $nearest ? $nearest - $reach : $nearest + $reach - $width}]
    $inst setLocation [snap_x $target] $y
    incr moved
}
puts "Tree buffers moved toward a supply strap: $moved"

# ======================================================================
# Constraints on the built tree
# ======================================================================

# The port budgets count from the registers' mean clock arrival, which
# only the built tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(CCAL_TIMING_SDC)
set_propagated_clock [all_clocks]

# ======================================================================
# Tree balance
# ======================================================================

# Where the outline gives margins (ps, early then late), the clock gates,
# the buffers below them and the leaves whose registers take the clock
# too early or too late against the registers' mean change threshold or
# drive (flow/tree_balance.tcl). The tree builder left whole gate
# subtrees 15 ps early or late on the compact outline, with its gates at
# three levels, beyond what its skew bound holds. The routed repair round
# repeats the balance with thresholds only, on the extraction.
estimate_parasitics -placement

if {[lindex $::env(CCAL_TREE_BALANCE) 0] > 0} {
    lassign $::env(CCAL_TREE_BALANCE) early late
    tree_balance::run $early $late 1 3 {estimate_parasitics -placement}
}

# ======================================================================
# Setup and hold at both corners
# ======================================================================

cone_margin_add
repair_timing_helper
cone_margin_remove

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
puts [format "Control and status cones: setup %.1f ps" [cone_worst]]
report_tns
