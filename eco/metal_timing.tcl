# ----------------------------------------------------------------------
# metal_timing.tcl    Timing of a metal change and its spare repairs
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set work  $::env(METAL_OUT)

source [file join [file dirname [info script]] parasitics.tcl]
file delete $::env(RESULTS_DIR)/5_4_eco.spef
read_parasitics ""

# Margins in ps, by default those of the release's repair round. Ends
# under them get a spare buffer in the repair list.
proc margin {name fallback} {
    expr {double([info exists ::env($name)] ? $::env($name) : $::env($fallback))}
}
set setup_margin [margin METAL_SETUP_MARGIN ECO_SETUP_MARGIN]
set hold_margin  [margin METAL_HOLD_MARGIN ECO_HOLD_MARGIN]

# The release is timed too, for the same nets where it has them.
set stage $::env(METAL_STAGE)

# ======================================================================
# Touched paths
# ======================================================================

# The timer drops the database's escapes of brackets.
proc db_name {name} { string map {[ \\[ ] \\]} $name }
proc sta_name {name} { string map {\\[ [ \\] ]} $name }

set touched {}
set channel [open $work/touched.txt r]
while {[gets $channel line] >= 0} {
    if {[string match #* $line]} continue
    lassign $line name before after state
    if {$state ne "removed" && $after > 1} { lappend touched $name }
}
close $channel

proc worst_path {net kind} {
    set nets [get_nets -quiet [sta_name $net]]
    if {![llength $nets]} { return {} }
    lindex [find_timing_paths -through $nets -path_delay $kind -group_path_count 1 -endpoint_path_count 1] 0
}

set report [open $work/timing_$stage.rpt w]
puts $report "Touched paths on the $stage layout"
puts $report [format "%-34s %10s %-52s %10s %-52s" net "setup ps" "setup end" "hold ps" "hold end"]

set worst {setup {} hold {}}
set ends {}
set misses {}
foreach net $touched {
    set line [format "%-34s" $net]
    foreach kind {max min} role {setup hold} {
        set path [worst_path $net $kind]
        if {$path eq ""} {
            set note [expr {[llength [get_nets -quiet [sta_name $net]]] ? "(no timed path)" : "(no such net)"}]
            append line [format " %10s %-52s" - $note]
            continue
        }
        set slack [get_property $path slack]
        set end [get_full_name [get_property $path endpoint]]
        append line [format " %10.1f %-52s" $slack $end]
        if {![llength [dict get $worst $role]] || $slack < [lindex [dict get $worst $role] 0]} {
            dict set worst $role [list $slack $end $net]
        }
        set margin [expr {$role eq "setup" ? $setup_margin : $hold_margin}]
        if {![dict exists $ends "$role $end"] || $slack < [lindex [dict get $ends "$role $end"] 0]} {
            dict set ends "$role $end" [list $slack $margin]
        }
        if {$slack < $margin} { dict set misses "$role $end" [list $role $path $net $slack] }
    }
    puts $report $line
}

set design_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set design_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $report ""
puts $report [format "Whole layout: setup %.1f ps, hold %.1f ps" $design_setup $design_hold]
foreach role {setup hold} {
    lassign [dict get $worst $role] slack end net
    if {$slack eq ""} {
        puts $report "Touched paths: no $role path"
        continue
    }
    puts $report [format "Touched paths: %s %.1f ps at %s through %s" $role $slack $end $net]
}
close $report

foreach kind {max min} {
    foreach net $touched {
        set path [worst_path $net $kind]
        if {$path ne ""} { report_checks -through [get_nets [sta_name $net]] -path_delay $kind -fields {cap slew} -digits 1 }
    }
}

if {$stage eq "release"} {
    puts [format "metal timing: release setup %.1f ps, hold %.1f ps" $design_setup $design_hold]
    exit
}

# ======================================================================
# Free spare buffers
# ======================================================================

proc spare {name} { regexp {^u_spare\\\[[0-9]+\\\]\.} $name }

proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

proc idle {inst} {
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return 0 }
    tied [$inst findITerm A]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The free buffer of this kind nearest the cell NEAR, within REACH um.
# Islands stand about 24 by 20 um apart, so a reach of 15 um keeps a
# repair buffer in the island of the cell that it serves, where its
# wire costs nothing; a hold cell may come from the next island, since
# its longer wire only adds delay.
set taken {}
proc nearest_free {leaf near reach} {
    set block [ord::get_db_block]
    lassign [centre $near] x y
    set limit [expr {$reach * [$block getDbUnitsPerMicron]}]
    set best ""
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match "u_spare*.u_island.$leaf" $name] || [dict exists $::taken $name] || ![idle $inst]} continue
        lassign [centre $inst] bx by
        set gap [expr {abs($bx - $x) + abs($by - $y)}]
        if {$gap > $limit} continue
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $inst] }
    }
    if {$best eq ""} { return "" }
    dict set ::taken [[lindex $best 1] getName] 1
    return [lindex $best 1]
}

set reach {g_repair.u_repair 15 g_hold.u_hold 30}

# ======================================================================
# Repairs
# ======================================================================

# A repair puts a free spare buffer between a spare pin and its net:
# ahead of a spare input (the load side), or behind a spare output (the
# driver side), so that no cell outside the spares changes a pin.
set entries {}
set faults {}
set count 0
set done {}

proc pin_parts {pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    list [db_name [string range $name 0 [expr {$slash - 1}]]] [string range $name [expr {$slash + 1}] end]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc insert_spare {leaf side pin_inst pin_name near reason} {
    global entries count done block reach
    if {[dict exists $done "$pin_inst $pin_name"]} { return 1 }
    set net [[[$block findInst $pin_inst] findITerm $pin_name] getNet]
    if {$near eq ""} { error "no place to measure from" }
    set buffer [nearest_free $leaf $near [dict get $reach $leaf]]
    if {$buffer eq ""} { error "no free $leaf within [dict get $reach $leaf] um" }
    dict set done "$pin_inst $pin_name" 1
    set new "metal_[lindex [split $leaf .] end]_$count"
    incr count
    set buffer_name [$buffer getName]
    lappend entries "# $reason" \
        "net\t$new" \
        "disconnect\t$pin_inst\t$pin_name" \
        "connect\t$pin_inst\t$pin_name\t$new" \
        "disconnect\t$buffer_name\tA"
    if {[[$buffer findITerm Y] getNet] ne "NULL"} { lappend entries "disconnect\t$buffer_name\tY" }
    if {$side eq "load"} {
        lappend entries "connect\t$buffer_name\tA\t[$net getName]" "connect\t$buffer_name\tY\t$new"
    } else {
        lappend entries "connect\t$buffer_name\tA\t$new" "connect\t$buffer_name\tY\t[$net getName]"
    }
    puts "metal timing: $buffer_name on the $side side of $pin_inst $pin_name, for $reason"
    return 1
}

# Hold: the hold cell at the spare pin nearest the end, so that the
# delay lands on this path alone where it can.
proc repair_hold {path reason} {
    foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        lassign [pin_parts $pin] inst name
        if {![spare $inst]} continue
        set side [expr {[get_property $pin direction] eq "output" ? "driver" : "load"}]
        return [insert_spare g_hold.u_hold $side $inst $name [$::block findInst $inst] $reason]
    }
    return 0
}

# Setup: the strong SLVT buffer behind the spare output whose stage is
# slowest, which then drives the stage's wire; or else ahead of the
# spare loads of a net on the path, next to its driver, which then sees
# the buffer in place of their wire.
proc repair_setup {path reason} {
    set points [get_property $path points]
    set best {}
    for {set index 1} {$index < [llength $points] - 1} {incr index} {
        set pin [get_property [lindex $points $index] pin]
        lassign [pin_parts $pin] inst name
        if {![spare $inst] || [get_property $pin direction] ne "output"} continue
        set delay [expr {[get_property [lindex $points [expr {$index + 1}]] arrival] -
                         [get_property [lindex $points [expr {$index - 1}]] arrival]}]
        if {![llength $best] || $delay > [lindex $best 0]} { set best [list $delay $inst $name] }
    }
    if {[llength $best]} {
        lassign $best delay inst name
        return [insert_spare g_repair.u_repair driver $inst $name [$::block findInst $inst] $reason]
    }
    foreach point $points {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        lassign [pin_parts $pin] inst name
        set net [[[$::block findInst $inst] findITerm $name] getNet]
        foreach iterm [$net getITerms] {
            set load [[$iterm getInst] getName]
            if {[spare $load] && ![$iterm isOutputSignal]} {
                return [insert_spare g_repair.u_repair load $load [[$iterm getMTerm] getName] \
                            [driver_of $net] $reason]
            }
        }
    }
    return 0
}

dict for {key miss} $misses {
    lassign $miss role path net slack
    set reason [format "%s %.1f ps at %s" $role $slack [get_full_name [get_property $path endpoint]]]
    if {[catch { repair_$role $path $reason } found]} {
        lappend faults "$reason: $found"
    } elseif {!$found} {
        lappend faults "$reason: no spare pin on the path or its nets"
    }
}

set channel [open $work/repair.tsv w]
foreach entry $entries { puts $channel $entry }
close $channel

# Slack and margin of every touched end, by which the rounds are
# compared
set channel [open $work/ends.txt w]
dict for {key value} $ends {
    lassign $key role end
    lassign $value slack margin
    puts $channel [format "%s %s %.1f %.1f" $role $end $slack $margin]
}
close $channel

foreach fault $faults { puts "metal timing: no repair for $fault" }
puts [format "metal timing: %d touched nets, %d ends under the margins, %d spare buffers listed" \
    [llength $touched] [dict size $misses] $count]
foreach role {setup hold} {
    lassign [dict get $worst $role] slack end net
    if {$slack ne ""} { puts [format "metal timing: touched %s %.1f ps at %s" $role $slack $end] }
}
puts [format "metal timing: whole layout setup %.1f ps, hold %.1f ps" $design_setup $design_hold]
