# ----------------------------------------------------------------------
# release_1_1.tcl    Functional ECO of release 1.1 on the 1.0 layout
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_base.odb 5_0_base.sdc

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set db     [ord::get_db]
set block  [ord::get_db_block]
set output $::env(RESULTS_DIR)/5_route.odb

source $::env(ECO_PLAN)

# ======================================================================
# Layout before the patch
# ======================================================================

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

global_route -start_incremental

# ======================================================================
# Netlist patch
# ======================================================================

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "ECO: no instance $name" }
    return $inst
}

# A cone input is a net of the patch, an output pin of the base, or a
# port.
proc source_net {kind name {pin ""}} {
    set block [ord::get_db_block]
    switch $kind {
        net  { set net [$block findNet $name] }
        pin  { set net [[[find_inst $name] findITerm $pin] getNet] }
        port { set net [[$block findBTerm $name] getNet] }
    }
    if {$net eq "NULL"} { error "ECO: no net for $kind $name $pin" }
    return $net
}

foreach name $eco_removed {
    odb::dbInst_destroy [find_inst $name]
}

foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} { error "ECO: net $name exists" }
    odb::dbNet_create $block $name
}

# Registers become the scan flop of the same drive and threshold, as in
# the floorplan's scan step.
set added {}
foreach cell $eco_cells {
    lassign $cell name master
    if {[lsearch -exact $eco_registers $name] >= 0} {
        if {![regexp {^DFFHQNx(\d+)(_ASAP7_75t_\w+)$} $master -> drive suffix]} {
            error "ECO: register $name is a $master"
        }
        set master "SDFHx$drive$suffix"
    }
    set library_cell [$db findMaster $master]
    if {$library_cell eq "NULL"} { error "ECO: no master $master" }
    lappend added [odb::dbInst_create $block $library_cell $name]
}

foreach entry $eco_pins {
    lassign $entry name pin kind source source_pin
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: $name has no pin $pin" }
    set net [source_net $kind $source $source_pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# Nets that the removed cone leaves without pins
set emptied 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr emptied
    }
}

global_connect
puts [format "ECO: %d cells removed, %d cells and %d nets added, %d nets left empty" \
    [llength $eco_removed] [llength $added] [llength $eco_nets] $emptied]

# ======================================================================
# First places
# ======================================================================

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each new cell starts at the mean place of the cells that it connects
# to, the new ones taken where the round before put them. Clock and
# scan pins are left out.
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        if {[[$iterm getMTerm] getName] in {SI SE CLK}} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend found [$other getInst] }
        }
    }
    return $found
}

set place {}
foreach inst $added { dict set place [$inst getName] {} }

for {set round 0} {$round < 20} {incr round} {
    set next {}
    foreach inst $added {
        set xs 0.0
        set ys 0.0
        set count 0
        foreach other [neighbours $inst] {
            set name [$other getName]
            if {[dict exists $place $name]} {
                set spot [dict get $place $name]
                if {![llength $spot]} continue
                lassign $spot x y
            } else {
                lassign [centre $other] x y
            }
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
            incr count
        }
        dict set next [$inst getName] [expr {$count ? [list [expr {$xs / $count}] [expr {$ys / $count}]] : {}}]
    }
    set place $next
}

foreach inst $added {
    set spot [dict get $place [$inst getName]]
    if {![llength $spot]} { error "ECO: no place for [$inst getName]" }
    lassign $spot x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# ======================================================================
# Clock and scan of the new registers
# ======================================================================

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# The control registers are not clock gated, so each new register takes
# the leaf of the nearest register whose clock comes from a tree buffer.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $eco_registers [$inst getName]] >= 0} continue
    lappend flops $inst
}

proc free_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return "NULL" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { return $net }
    }
    return "NULL"
}

# The chains in order from scan_in. A link runs from a QN through any
# buffers and inverters to the next SI. Its entry is the first pin from
# which the rest of the link serves the chain alone, so that the link
# can be driven from a new register without touching functional loads.
proc link_from {net} {
    set front [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { list $iterm [list $iterm] } else continue }]
    while {[llength $front]} {
        set later {}
        foreach item $front {
            lassign $item iterm path
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                set entry [lindex $path end]
                for {set index [expr {[llength $path] - 1}]} {$index > 0} {incr index -1} {
                    if {[llength [[[lindex $path $index] getNet] getITerms]] != 2} break
                    set entry [lindex $path [expr {$index - 1}]]
                }
                return [list $inst $entry]
            }
            if {![regexp {^(BUF|HB|INV)} $master]} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach load [[$output getNet] getITerms] {
                    if {[$load isInputSignal]} { lappend later [list $load [concat $path [list $load]]] }
                }
            }
        }
        set front $later
    }
    return {}
}

proc chain {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    set members {}
    while {[llength [set link [link_from $net]]]} {
        lassign $link inst entry
        lappend members [list $inst $entry]
        set net [[$inst findITerm QN] getNet]
    }
    return $members
}

set scan_en_net ""
set used {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added] {
    if {[lsearch -exact $eco_registers [$inst getName]] < 0} continue

    set nearest ""
    foreach flop $flops {
        if {[free_leaf $flop] eq "NULL"} continue
        if {$nearest eq "" || [distance $inst $flop] < [distance $inst $nearest]} { set nearest $flop }
    }
    [$inst findITerm CLK] connect [free_leaf $nearest]

    # Each register joins a different chain among 1 to 7, beside that
    # chain's nearest member, so that the chains stay within one flop
    # of each other.
    set best {}
    for {set index 1} {$index <= 7} {incr index} {
        if {$index in $used} continue
        set members [chain $index]
        for {set position 0} {$position < [llength $members]} {incr position} {
            set gap [distance $inst [lindex $members $position 0]]
            if {![llength $best] || $gap < [lindex $best 0]} { set best [list $gap $index $position $members] }
        }
    }
    lassign $best gap index position members
    lappend used $index

    # Insert after the nearest member, or before it where it ends the chain.
    if {$position == [llength $members] - 1} { incr position -1 }
    lassign [lindex $members $position] before
    lassign [lindex $members [expr {$position + 1}]] after entry
    set from [[$before findITerm QN] getNet]

    [$inst findITerm SE] connect [[$after findITerm SE] getNet]
    [$inst findITerm SI] connect $from
    $entry disconnect
    $entry connect [[$inst findITerm QN] getNet]
    puts [format "ECO: %s on chain %d between %s and %s, clock %s" [$inst getName] $index \
        [$before getName] [$after getName] [[[$inst findITerm CLK] getNet] getName]]
}

# ======================================================================
# Legal places
# ======================================================================

# Only the new cells move in legalization.
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement

foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "ECO: placed %-48s %-24s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# ======================================================================
# Timing of the patch
# ======================================================================

# Repair may size the new cells and buffer the new nets, and nothing
# else: every other cell and net is held for it.
estimate_parasitics -placement

set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0 || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
}
set new_nets [lmap name $eco_nets {$block findNet $name}]
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [lsearch -exact $new_nets $net] >= 0} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}

set before {}
foreach inst $added { dict set before [$inst getName] [[$inst getMaster] getName] }

report_checks -through [get_cells eco11_*] -path_delay max -fields {fanout cap slew input_pins} -digits 1
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

foreach inst $held { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }

# The cells that repair changed or added, all of them new
set repaired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]} {
        if {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
            error "ECO: repair changed $name of the base"
        }
        continue
    }
    if {![dict exists $before $name]} {
        lappend repaired "$name added as [[$inst getMaster] getName]"
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend repaired "$name [dict get $before $name] to [[$inst getMaster] getName]"
    }
}
dict for {name master} $before {
    if {[$block findInst $name] eq "NULL"} { lappend repaired "$name $master removed" }
}
set added [lmap inst [$block getInsts] { if {[dict exists $cells [$inst getName]]} continue else { set inst } }]
puts "ECO: repair changed [llength $repaired] cells"
foreach line $repaired { puts "ECO: repaired $line" }

foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $held { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
check_placement

estimate_parasitics -placement
report_checks -through [get_cells eco11_*] -path_delay max -group_path_count 3 -format end
report_checks -through [get_cells eco11_*] -path_delay min -group_path_count 3 -format end
report_worst_slack -max
report_worst_slack -min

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
puts "ECO: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"

global_route -end_incremental

# ======================================================================
# Routing and fill
# ======================================================================

detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ======================================================================
# Hold on the routed patch
# ======================================================================

# The placement estimate misjudged a new scan link by over 10 ps at FF,
# so hold is checked again on the extracted layout. Each end under the
# flow's margin on a path that starts or ends at a new cell gets one
# buffer ahead of its capturing pin, as in the 1.0 repair round.
proc read_extraction {} {
    if {![info exists ::process_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::process_corner X
    }
    set file $::env(RESULTS_DIR)/5_5_eco.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $file
    foreach corner $::env(CORNERS) { read_spef -corner $corner $file }
}

# A pin of a cell that the base lacks; ports belong to the base. The
# timer gives names without the database's escapes of brackets.
proc new_pin {cells pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash < 0} { return 0 }
    set inst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
    expr {![dict exists $cells $inst]}
}

proc patch_hold_ends {cells margin} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -slack_max [sta::time_sta_ui [expr {$margin * 1e-12}]] \
                          -group_path_count 1000 -endpoint_path_count 1] {
        set start [get_property $path_end startpoint]
        set end   [get_property $path_end endpoint]
        if {![new_pin $cells $start] && ![new_pin $cells $end]} continue
        lappend ends $end
        puts [format "ECO: hold %.1f ps from %s to %s" [get_property $path_end slack] \
            [get_full_name $start] [get_full_name $end]]
    }
    return $ends
}

read_extraction
set ends [patch_hold_ends $cells $::env(ECO_HOLD_MARGIN)]

if {[llength $ends]} {
    remove_fillers
    set state {}
    foreach inst [$block getInsts] { dict set state [$inst getName] [cell_state $inst] }
    global_route -start_incremental

    set index 0
    foreach pin $ends {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
            -buffer_name eco11_hold_$index -net_name eco11_hold_net_$index
        incr index
    }
    puts "ECO: $index hold buffers"

    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $state [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set touched {}
    foreach inst [$block getInsts] {
        if {[dict exists $state [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "ECO: [dict size $touched] nets to route again for hold"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_hold_drc.rpt -verbose 1

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    read_extraction
    patch_hold_ends $cells $::env(ECO_HOLD_MARGIN)
}

# The new cells by name, for the layout picture
set listing [open $::env(RESULTS_DIR)/eco_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]] && ![string match FILLER* [$inst getName]]} {
        puts $listing [$inst getName]
    }
}
close $listing

write_db $output
