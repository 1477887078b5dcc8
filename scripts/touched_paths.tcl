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
set channel [open $::env(TOUCHED_LIST) r]
while {[gets $channel line] >= 0} {
    if {[string match #* $line]} continue
    lassign $line name before after state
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
