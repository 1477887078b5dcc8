# ----------------------------------------------------------------------
# eco.tcl    Repair round on the routed ccal layout
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block  [ord::get_db_block]
set output $::env(RESULTS_DIR)/5_4_eco.odb

# ======================================================================
# Parasitics
# ======================================================================

source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] .. flow cones.tcl]
source [file join [file dirname [info script]] .. flow tree_balance.tcl]

file delete $::env(RESULTS_DIR)/5_4_eco.spef
read_parasitics [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]

# ======================================================================
# Tree balance on the extracted layout
# ======================================================================

# Where the outline gives margins (ps, early then late), the clock gates,
# buffers below them and leaves whose registers take the clock too early
# or too late change to their twin of the other threshold, which has the
# same footprint and pins, so no wire changes (flow/tree_balance.tcl).
# The balance at the tree, on the placement's estimate, left 24 ps of
# register spread there and 33 ps once routed.
set balanced 0
if {[lindex $::env(CCAL_TREE_BALANCE) 0] > 0} {
    lassign $::env(CCAL_TREE_BALANCE) early late
    set balanced [tree_balance::run $early $late 0 3 {}]
}

# ======================================================================
# What is left
# ======================================================================

proc violations {} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slew  [sta::max_slew_violation_count]
    set load  [sta::max_capacitance_violation_count]
    set fanout [sta::max_fanout_violation_count]
    puts [format "Setup %.1f ps, hold %.1f ps, slew %d, capacitance %d, fanout %d" \
        $setup $hold $slew $load $fanout]
    list $setup $hold [expr {$slew + $load + $fanout}]
}

# Ends under these margins (ps) count as left; the repair itself aims
# at the flow's margins.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 0}]

lassign [violations] setup hold electrical
set cones [cone_worst]
puts [format "Control and status cones: setup %.1f ps" $cones]
if {$setup >= $setup_margin && $hold >= $hold_margin && $electrical == 0 && $cones >= $::env(CONE_MARGIN)} {
    puts "ECO: nothing left to repair, the routed layout passes on"
    if {$balanced} {
        write_db $output
    } else {
        file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $output
    }
    exit
}

# ======================================================================
# Layout before the round
# ======================================================================

# Each cell's master and place, and each net's pins, so that the round
# reroutes only the nets that it touched.
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

remove_fillers

set cells {}
foreach inst [$block getInsts] { dict set cells [$inst getName] [cell_state $inst] }
set pins {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [net_pins $net]
}

# ======================================================================
# Repair
# ======================================================================

global_route -start_incremental

# With setup and the electrical limits met, only the few hold ends under
# the margin are left, and each gets one buffer ahead of its capturing
# pin. A full repair_timing pass there inserted over a thousand buffers
# for 17 ends (2.6 ps of slack gained).
set hold_buffer BUFx2_ASAP7_75t_L

proc hold_ends {margin} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -slack_max [sta::time_sta_ui [expr {$margin * 1e-12}]] \
                          -group_path_count 1000 -endpoint_path_count 1] {
        lappend ends [get_full_name [get_property $path_end endpoint]]
    }
    lsort -unique $ends
}

if {$electrical || $setup < $setup_margin} {
    if {$electrical} { repair_design }
    cone_margin_add
    repair_timing_helper
    cone_margin_remove
} else {
    # Cones under their margin get a setup repair of their own, since a
    # full pass here also pads hundreds of hold ends.
    if {$cones < $::env(CONE_MARGIN)} {
        cone_margin_add
        repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp
        cone_margin_remove
        puts [format "ECO: control and status cones repaired to %.1f ps" [cone_worst]]
    }

    set buffered {}
    for {set round 1} {$round <= 3} {incr round} {
        set ends [hold_ends $hold_margin]
        if {![llength $ends]} break
        foreach pin $ends {
            set index [llength $buffered]
            insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] \
                -buffer_name eco_hold_$index -net_name eco_hold_net_$index
            lappend buffered $pin
        }
        puts "ECO: round $round buffered [llength $ends] hold ends"
    }
    puts "ECO: [llength $buffered] hold buffers in all"
}

# Only new and resized cells move in legalization.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [cell_state $inst]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

# ======================================================================
# Wires of the touched nets
# ======================================================================

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_state $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $touched] nets to route again"

global_route -end_incremental

# ======================================================================
# Routing and fill
# ======================================================================

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

file delete $::env(RESULTS_DIR)/5_4_eco.spef
read_parasitics ""
violations
puts [format "Control and status cones: setup %.1f ps" [cone_worst]]

write_db $output
