# ----------------------------------------------------------------------
# touched_paths.tcl    Slack of a metal change's touched paths
# ----------------------------------------------------------------------

foreach file $::env(TOUCHED_LIBS) { read_liberty $file }
read_db $::env(TOUCHED_DB)
if {![file readable $::env(TOUCHED_SPEF)]} { error "parasitics $::env(TOUCHED_SPEF) are missing" }
read_spef $::env(TOUCHED_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TOUCHED_SDC)
set_propagated_clock [all_clocks]

proc slack_of {paths} {
    if {![llength $paths]} { return "" }
    get_property [lindex $paths 0] slack
}

proc end_of {paths} {
    get_full_name [get_property [lindex $paths 0] endpoint]
}

# ======================================================================
# Touched nets
# ======================================================================

# The timer takes the database's escapes of brackets away.
proc sta_name {name} { string map {\\[ [ \\] ]} $name }

set touched {}
set rerouted {}
set channel [open $::env(TOUCHED_LIST) r]
while {[gets $channel line] >= 0} {
    if {[string match #* $line]} continue
    lassign $line name before after state
    if {$state ne "removed"} { lappend rerouted $name }
    if {$state ne "removed" && $after > 1} { lappend touched $name }
}
close $channel
if {![llength $touched]} { error "no touched net in $::env(TOUCHED_LIST)" }

set worst {setup {} hold {}}
puts [format "%-34s %9s %-48s %9s %-48s" net "setup ps" "setup end" "hold ps" "hold end"]
foreach net $touched {
    set nets [get_nets -quiet [sta_name $net]]
    if {![llength $nets]} { error "touched net $net is not in the layout" }
    set line [format "%-34s" $net]
    foreach kind {max min} role {setup hold} {
        set paths [find_timing_paths -through $nets -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} {
            append line [format " %9s %-48s" - "(no timed path)"]
            continue
        }
        set slack [slack_of $paths]
        append line [format " %9.1f %-48s" $slack [end_of $paths]]
        if {[dict get $worst $role] eq "" || $slack < [lindex [dict get $worst $role] 0]} {
            dict set worst $role [list $slack [end_of $paths] $net]
        }
    }
    puts $line
}

# ======================================================================
# Coupling neighbours
# ======================================================================

# Nets that couple to a touched net in the extraction keep their wires
# but not their delay: in release 1.6 a new net beside a clock net moved
# the block's worst hold. Every untouched net with at least
# TOUCHED_COUPLING_MIN fF of coupling to the touched nets is timed too.
proc spef_name {name} { regsub -all {\\(.)} $name {\1} }

proc coupling_neighbours {spef rerouted touched minimum} {
    foreach name $rerouted { set wanted([sta_name $name]) 1 }
    set scale 1000.0
    set section ""
    set coupled {}
    set channel [open $spef r]
    while {[gets $channel line] >= 0} {
        set fields [split [string trim $line]]
        set first [lindex $fields 0]
        switch -exact -- $first {
            *C_UNIT { set scale [expr {[lindex $fields 1] * ([string toupper [lindex $fields 2]] eq "FF" ? 1.0 : 1000.0)}] }
            *NAME_MAP { set section map }
            *D_NET {
                set net [lindex $fields 1]
                set keep [expr {[info exists names($net)] && [info exists wanted($names($net))]}]
                set section conn
            }
            *CONN { set section conn }
            *CAP { set section cap }
            *RES - *INDUC - *END { set section "" }
            default {
                if {$section eq "map" && [string match {\**} $first]} {
                    set name [spef_name [lindex $fields 1]]
                    set names($first) $name
                    if {[info exists wanted($name)]} { set index($name) $first }
                } elseif {$section eq "conn" && ($first eq "*I" || $first eq "*P")} {
                    set owner([lindex $fields 1]) $net
                } elseif {$section eq "cap" && $keep && [llength $fields] == 4} {
                    lappend coupled $net [lindex $fields 1] [lindex $fields 2] [expr {[lindex $fields 3] * $scale}]
                }
            }
        }
    }
    close $channel

    foreach name $touched {
        if {![info exists index([sta_name $name])]} { error "touched net $name is not in the parasitics $spef" }
    }
    foreach name [array names index] { set changed($index($name)) 1 }
    foreach {net a b value} $coupled {
        foreach node [list $a $b] {
            set other [expr {[info exists owner($node)] ? $owner($node) : [lindex [split $node :] 0]}]
            if {[info exists changed($other)]} continue
            if {![info exists total($other)]} { set total($other) 0.0 }
            set total($other) [expr {$total($other) + $value}]
            if {![info exists part($other,$net)]} { set part($other,$net) 0.0 }
            set part($other,$net) [expr {$part($other,$net) + $value}]
            if {![info exists strongest($other)] || $part($other,$net) > $part($other,$strongest($other))} {
                set strongest($other) $net
            }
        }
    }
    set found {}
    foreach other [array names total] {
        if {$total($other) >= $minimum} { lappend found [list $names($other) $total($other) $names($strongest($other))] }
    }
    lsort -index 1 -real -decreasing $found
}

# Registers, clock gates and macros that a clock net reaches through the
# tree
proc clock_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set onward {}
            set inputs 0
            foreach pin [$inst getITerms] {
                set next [$pin getNet]
                if {[$pin isInputSignal]} { incr inputs }
                if {[$pin isOutputSignal] && $next ne "NULL" && [$next getSigType] eq "CLOCK"} { lappend onward $next }
            }
            lappend queue {*}$onward
            if {![llength $onward] || $inputs > 1} { lappend sinks [sta_name [$inst getName]] }
        }
    }
    lsort -unique $sinks
}

set minimum $::env(TOUCHED_COUPLING_MIN)
set neighbours [coupling_neighbours $::env(TOUCHED_SPEF) $rerouted $touched $minimum]
set near {setup {} hold {}}
puts ""
puts [format "%-34s %8s %-18s %9s %-48s %9s %-48s" "coupled net" "fF" "touched net" "setup ps" "setup end" "hold ps" "hold end"]
foreach entry $neighbours {
    lassign $entry net coupling partner
    set line [format "%-34s %8.3f %-18s" $net $coupling $partner]
    set sta_net [get_nets -quiet $net]
    if {![llength $sta_net]} { error "neighbour net $net is not in the layout" }
    set db_net [sta::sta_to_db_net $sta_net]
    set clock [expr {[$db_net getSigType] eq "CLOCK"}]
    if {$clock} { set sinks [clock_sinks $db_net] }
    foreach kind {max min} role {setup hold} {
        if {$clock && ![llength $sinks]} {
            set paths {}
        } elseif {$clock} {
            set cells [get_cells $sinks]
            set paths [concat [find_timing_paths -to $cells -path_delay $kind -group_path_count 1] \
                              [find_timing_paths -from $cells -path_delay $kind -group_path_count 1]]
            set paths [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths]
        } else {
            set paths [find_timing_paths -through $sta_net -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
        }
        if {![llength $paths]} {
            append line [format " %9s %-48s" - "(no timed path)"]
            continue
        }
        set slack [slack_of $paths]
        append line [format " %9.1f %-48s" $slack [end_of $paths]]
        if {[dict get $near $role] eq "" || $slack < [lindex [dict get $near $role] 0]} {
            dict set near $role [list $slack [end_of $paths] $net $coupling $partner [expr {$clock ? "clock net" : "net"}]]
        }
    }
    puts $line
}
puts [format "neighbours: %d nets with %.2f fF or more of coupling to the touched nets" [llength $neighbours] $minimum]

# ======================================================================
# The clear's port paths
# ======================================================================

# From sts_irq_clear to each status register that it clears
set port [get_ports sts_irq_clear]
foreach pattern {u_status.irq_q* u_status.error_q*} {
    set names {}
    foreach cell [get_cells $pattern] { lappend names [get_full_name $cell] }
    foreach cell [lsort $names] {
        set pin [get_pins $cell/D]
        set line [format "port sts_irq_clear to %-32s" $cell]
        foreach kind {max min} role {setup hold} {
            set slack [slack_of [find_timing_paths -from $port -to $pin -path_delay $kind]]
            if {$slack eq ""} { error "no $role path from sts_irq_clear to $cell" }
            append line [format " %s %.1f ps" $role $slack]
        }
        puts $line
    }
}

foreach role {setup hold} {
    lassign [dict get $worst $role] slack end net
    puts [format "touched: %s %.1f ps at %s through %s" $role $slack $end $net]
}
foreach role {setup hold} {
    if {[dict get $near $role] eq ""} continue
    lassign [dict get $near $role] slack end net coupling partner kind
    puts [format "neighbour: %s %.1f ps at %s through %s %s (%.2f fF, most to %s)" $role $slack $end $kind $net $coupling $partner]
}
