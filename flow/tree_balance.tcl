# ----------------------------------------------------------------------
# tree_balance.tcl    Register clock arrivals evened out by cell swaps
# ----------------------------------------------------------------------

namespace eval tree_balance {}

# Each register's clock gate, the first buffer below that gate and its
# leaf buffer, as database instances (NULL where there is none), from
# its clock pin up through buffers to the first gate.
proc tree_balance::cells_of {inst} {
    set leaf    [tree_balance::driver [[$inst findITerm CLK] getNet]]
    set subtree NULL
    set gate    NULL
    set cell    $leaf
    while {$cell ne "NULL" && [string match BUF* [[$cell getMaster] getName]]} {
        set above [tree_balance::driver [[$cell findITerm A] getNet]]
        if {$above ne "NULL" && [string match ICG* [[$above getMaster] getName]]} {
            set subtree $cell
            set gate    $above
            break
        }
        set cell $above
    }
    list $gate $subtree $leaf
}

proc tree_balance::driver {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# One step slower (-1) or faster (1): the other threshold first, then,
# for buffers where drives may change, the next drive. Returns 1 when
# the cell changed.
proc tree_balance::step {inst direction drives} {
    set name [[$inst getMaster] getName]
    if {![regexp {^((?:BUF|ICG)x\d+f?)_ASAP7_75t_(SL|L)$} $name -> drive vt]} { return 0 }
    set sizes {BUFx2 BUFx4 BUFx8 BUFx12f BUFx16f}
    set index [lsearch -exact $sizes $drive]
    set next ""
    if {$direction < 0} {
        if {$vt eq "SL"} {
            set next ${drive}_ASAP7_75t_L
        } elseif {$drives && $index > 0} {
            set next [lindex $sizes $index-1]_ASAP7_75t_L
        }
    } else {
        if {$vt eq "L"} {
            set next ${drive}_ASAP7_75t_SL
        } elseif {$drives && $index >= 0 && $index < [llength $sizes] - 1} {
            set next [lindex $sizes $index+1]_ASAP7_75t_SL
        }
    }
    if {$next eq ""} { return 0 }
    set master [[ord::get_db] findMaster $next]
    if {$master eq "NULL"} { return 0 }
    $inst swapMaster $master
    return 1
}

# Rounds over the gates, the buffers below them and the leaves: a cell
# whose registers take the clock more than EARLY ps before the mean of
# every register steps slower, and one more than LATE ps after it steps
# faster. PARASITICS is the command that brings the wires up to date
# after the swaps. Returns the number of swaps.
proc tree_balance::run {early late drives rounds parasitics} {
    set registers {}
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_cells -of_objects $pin]
        if {[string match SDFH* [get_property [get_lib_cells -of_objects $cell] name]]} {
            lappend registers [list $pin {*}[tree_balance::cells_of [sta::sta_to_db_inst $cell]]]
        }
    }

    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set changed 0
        foreach level {gate subtree leaf} column {1 2 3} {
            set groups {}
            set all {}
            foreach entry $registers {
                set arrival [get_property [lindex $entry 0] arrival_max_rise]
                lappend all $arrival
                dict lappend groups [lindex $entry $column] $arrival
            }
            set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
            set slowed 0
            set sped   0
            dict for {inst times} $groups {
                if {$inst eq "NULL"} continue
                set group_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
                if {$group_mean < $mean - $early} {
                    incr slowed [tree_balance::step $inst -1 $drives]
                } elseif {$group_mean > $mean + $late} {
                    incr sped [tree_balance::step $inst 1 $drives]
                }
            }
            puts [format "Tree balance, round %d, %-7s: arrivals %.1f to %.1f ps, mean %.1f; %d slowed, %d sped" \
                $round $level [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $mean $slowed $sped]
            if {$slowed || $sped} { eval $parasitics }
            incr changed [expr {$slowed + $sped}]
        }
        incr total $changed
        if {!$changed} break
    }
    return $total
}
