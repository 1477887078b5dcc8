# ----------------------------------------------------------------------
# recover_power.tcl    SLVT to LVT swaps on the routed ccal layout
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc

set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set db     [ord::get_db]
set output $::env(RESULTS_DIR)/5_5_recover.odb

source [file join [file dirname [info script]] parasitics.tcl]
read_parasitics ""

# Setup slack (ps) that every end keeps after the swaps, and the least
# slack through a cell that makes it a candidate
set keep_margin [expr {double($::env(RECOVER_SETUP_MARGIN))}]
set cell_margin [expr {double($::env(RECOVER_CELL_MARGIN))}]

proc worst {} {
    list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

lassign [worst] setup_before hold_before electrical_before
puts [format "Before: setup %.2f ps, hold %.1f ps, slew and capacitance %d" \
    $setup_before $hold_before $electrical_before]

# ======================================================================
# Control, status and interrupt cones
# ======================================================================

# A metal-only change cannot resize, so the swapped cells on any path
# that ends at or starts from the control and status cones go back when
# it falls under the cones' margin, and the stage fails if a cone ends
# under that margin.
source [file join [file dirname [info script]] .. flow cones.tcl]
set cone_margin [expr {double($::env(CONE_MARGIN))}]
lassign [cone_objects] cone_registers cone_inputs cone_outputs

set cone_before [cone_worst]

# ======================================================================
# Candidates
# ======================================================================

# An LVT twin takes the SLVT cell's place only where both have the same
# size and the same pin shapes, so the routed wires stay as they are.
proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    lsort $shapes
}

set twins {}
proc twin_of {master} {
    global twins db
    set name [$master getName]
    if {![dict exists $twins $name]} {
        set twin [$db findMaster [regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L]]
        if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]
            || [pin_shapes $twin] ne [pin_shapes $master]} {
            set twin NULL
        }
        dict set twins $name $twin
    }
    dict get $twins $name
}

# Logic cells off the clock, each with the worst setup slack through
# its outputs. The clock tree's cells are known by their nets, since a
# tree buffer's output can carry a data slack too.
set candidates {}
set skipped 0
foreach cell [get_cells *] {
    set inst   [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {![string match *_ASAP7_75t_SL [$master getName]]} continue
    if {[$inst isDoNotTouch]} continue
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {![llength $outputs] || 1 in [lmap pin $outputs { sta::is_clock $pin }]} continue
    set on_clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
    }
    if {$on_clock} continue
    if {[twin_of $master] eq "NULL"} { incr skipped; continue }
    set slack ""
    foreach pin $outputs {
        set value [get_property $pin slack_max]
        if {$value eq "" || $value eq "INF"} continue
        if {$slack eq "" || $value < $slack} { set slack $value }
    }
    if {$slack eq "" || $slack < $cell_margin} continue
    lappend candidates [list $inst $slack]
}
puts "Candidates: [llength $candidates] SLVT cells with $cell_margin ps or more; $skipped without a twin of the same shape"

# ======================================================================
# Swaps
# ======================================================================

# All candidates at once, most slack first; then the swapped cells on
# each path that ends under the margin go back, in rounds.
set swapped {}
foreach entry [lsort -real -decreasing -index 1 $candidates] {
    set inst [lindex $entry 0]
    set from [$inst getMaster]
    $inst swapMaster [twin_of $from]
    dict set swapped [$inst getName] $from
}

proc failing_paths {delay margin} {
    find_timing_paths -path_delay $delay -slack_max [sta::time_sta_ui [expr {$margin * 1e-12}]] \
        -group_path_count 2000 -endpoint_path_count 1
}

# A slower cell can also cost hold, through the slew that it gives the
# capturing pin, so hold ends under the lower of the flow's hold margin
# and the slack before the swaps count too.
set hold_floor [expr {min(double($::env(HOLD_SLACK_MARGIN)), $hold_before)}]

for {set round 1} {$round <= 20} {incr round} {
    set back 0
    foreach path_end [concat [failing_paths max $keep_margin] [failing_paths min $hold_floor] [cone_paths $cone_margin]] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {![dict exists $swapped [$inst getName]]} continue
            $inst swapMaster [dict get $swapped [$inst getName]]
            dict unset swapped [$inst getName]
            incr back
        }
    }
    puts "Round $round: $back cells back to SLVT"
    if {!$back} break
}

# A swapped cell off a path can still slow it: through the load that it
# puts on a net of the path, and through the slew at a side input of a
# cell of the path, which the timer carries to that cell's output. Where
# the worst setup ends under what it was before, the swapped cells on
# the nets of the paths under that figure and of their cells' inputs go
# back too.
set setup_floor [expr {min($keep_margin, $setup_before)}]
for {set round 1} {$round <= 5 && [lindex [worst] 0] < $setup_floor - 0.05} {incr round} {
    set back 0
    foreach path_end [failing_paths max $setup_floor] {
        foreach point [get_property $path_end points] {
            set pin  [get_property $point pin]
            set nets [get_nets -quiet -of_objects $pin]
            if {![get_property $pin is_port]} {
                foreach input [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
                    lappend nets {*}[get_nets -quiet -of_objects $input]
                }
            }
            foreach net $nets {
                foreach load [get_pins -quiet -of_objects $net] {
                    if {[get_property $load is_port]} continue
                    set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
                    if {![dict exists $swapped [$inst getName]]} continue
                    $inst swapMaster [dict get $swapped [$inst getName]]
                    dict unset swapped [$inst getName]
                    incr back
                }
            }
        }
    }
    puts "Side loads, round $round: $back cells back to SLVT"
    if {!$back} break
}

lassign [worst] setup hold electrical
puts [format "After: %d cells LVT, setup %.2f ps, hold %.1f ps, slew and capacitance %d" \
    [dict size $swapped] $setup $hold $electrical]

set cone_after [cone_worst]
puts [format "Cones: %d registers and %d ports, setup %.1f ps before, %.1f ps after" \
    [llength $cone_registers] [expr {[llength $cone_inputs] + [llength $cone_outputs]}] $cone_before $cone_after]

if {$setup < min($keep_margin, $setup_before) - 0.05 || $hold < $hold_floor - 0.05 || $electrical > $electrical_before} {
    error "the swaps cost timing that the rounds did not give back"
}
if {$cone_after < $cone_margin - 0.05} {
    error [format "the control and status cones end at %.1f ps, under their margin of %.0f ps" $cone_after $cone_margin]
}

write_db $output
