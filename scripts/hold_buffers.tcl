# ----------------------------------------------------------------------
# hold_buffers.tcl    Hold buffers by kind of path and clock gate
# ----------------------------------------------------------------------

set report $::env(HOLD_REPORT)
set faults {}

proc fault {text} {
    global faults
    lappend faults $text
    puts "FAIL  $text"
}

# ======================================================================
# Design at FF
# ======================================================================

set libraries $::env(HOLD_LIBS)
if {![llength $libraries]} { error "no Liberty files for FF" }
foreach file $libraries {
    if {![file readable $file]} { error "Liberty file $file is missing" }
    if {[regexp {_(SS|TT|FF)_} [file tail $file] -> tag] && $tag ne "FF"} {
        error "Liberty file [file tail $file] is of $tag, not FF"
    }
    read_liberty $file
}

foreach name {HOLD_DB HOLD_SPEF HOLD_SDC} {
    if {![file readable $::env($name)]} { error "[string tolower [string range $name 5 end]] file $::env($name) is missing" }
}
read_db $::env(HOLD_DB)
read_spef $::env(HOLD_SPEF)

# The shift paths are timed as the flow's hold repair saw them, with
# scan_en free and at the functional clock.
set ::env(CCAL_SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
sta::find_timing

set block [ord::get_db_block]

# ======================================================================
# Hold buffers
# ======================================================================

# The hold repair names its buffers holdN and the routed repair round
# eco_hold_N.
set buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^(hold|eco_hold_)\d+$} [$inst getName]]} { dict set buffers [$inst getName] $inst }
}
if {![dict size $buffers]} { error "no hold buffers in $::env(HOLD_DB)" }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc is_hold_buffer {inst} {
    dict exists $::buffers [$inst getName]
}

# Hold buffers that this net drives
proc hold_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_hold_buffer [$iterm getInst]]} { lappend loads [$iterm getInst] }
    }
    return $loads
}

# Buffers and end pins of the chain that this net starts: every hold
# buffer below it, and the loads past them
proc chain_below {net} {
    set cells {}
    set ends  {}
    foreach buffer [hold_loads $net] {
        lappend cells [$buffer getName]
        set output [[$buffer findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal] || [is_hold_buffer [$iterm getInst]]} continue
            lappend ends [sta::db_to_sta_pin $iterm]
        }
        foreach bterm [$output getBTerms] { lappend ends [get_ports [$bterm getName]] }
        lassign [chain_below $output] below_cells below_ends
        lappend cells {*}$below_cells
        lappend ends  {*}$below_ends
    }
    list $cells $ends
}

# Each chain starts at a net that no hold buffer drives, and may hold
# several buffers side by side on it.
set chains {}
dict for {name inst} $buffers {
    set net    [[$inst findITerm A] getNet]
    set driver [driver_of $net]
    if {$driver ne "NULL" && [is_hold_buffer [$driver getInst]]} continue
    dict set chains [$net getName] $net
}

# ======================================================================
# Clock gate of each register
# ======================================================================

proc clock_pin {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return NULL }
    return $iterm
}

# The clock pin's net is followed up through buffers and inverters to
# the first clock gate, or to the clk port for an ungated register.
proc clock_gate {inst} {
    set iterm [clock_pin $inst]
    if {$iterm eq "NULL"} { return "" }
    set net [$iterm getNet]
    while 1 {
        if {[llength [$net getBTerms]]} { return ungated }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} { return [$source getName] }
        if {![regexp {^(BUF|INV|CKINV)} $master]} { return "" }
        set net [[$source findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
}

# ======================================================================
# Worst hold path through each end
# ======================================================================

proc worst_path {pin} {
    set path_end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
    if {$path_end eq ""} {
        set path_end [lindex [find_timing_paths -path_delay min -through $pin -group_path_count 1] 0]
    }
    return $path_end
}

# Clock skew as the hold check sees it (ps): the capture clock's late
# arrival, less the common path's pessimism, less the launch clock's
# early arrival
proc hold_skew {path_end launch} {
    set source [sta::db_to_sta_pin [clock_pin $launch]]
    expr {([$path_end target_clk_delay] + [$path_end check_crpr]) * 1e12 - [get_property $source arrival_min_rise]}
}

# A path end as kind, mode and clock skew
proc classify {pin} {
    set path_end [worst_path $pin]
    if {$path_end eq ""} { return {} }
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]

    foreach pin [list $start $end] {
        if {[$pin is_top_level_port]} {
            if {[string match scan_* [get_full_name $pin]]} { return [list "scan port" shift {}] }
            return [list "port or SRAM" functional {}]
        }
    }

    set launch  [sta::sta_to_db_inst [get_cells -of_objects $start]]
    set capture [sta::sta_to_db_inst [get_cells -of_objects $end]]
    if {[[$launch getMaster] isBlock] || [[$capture getMaster] isBlock]} {
        return [list "port or SRAM" functional {}]
    }

    set from [clock_gate $launch]
    set to   [clock_gate $capture]
    if {$from eq "" || $to eq ""} {
        fault "no clock gate or clk port found for [$launch getName] or [$capture getName]"
        return {}
    }
    set side [expr {$from eq $to ? "same gate" : "across gates"}]
    set skew [hold_skew $path_end $launch]

    if {[string match ICG* [[$capture getMaster] getName]]} {
        return [list "clock gate enable" functional $skew]
    }
    if {[$end port_name] eq "SI"} {
        return [list "scan link, $side" shift $skew]
    }
    return [list "functional, $side" functional $skew]
}

# ======================================================================
# Hold buffers by kind
# ======================================================================

set kinds {"scan link, same gate" "scan link, across gates" "functional, same gate" "functional, across gates"
           "clock gate enable" "scan port" "port or SRAM" mixed}
foreach kind $kinds {
    dict set chain_count  $kind 0
    dict set buffer_count $kind 0
    dict set end_count    $kind 0
    dict set skews        $kind {}
}
set modes {}
set mixtures {}

dict for {head net} $chains {
    lassign [chain_below $net] cells ends
    set end_kinds {}
    set end_modes {}
    set end_skews {}
    foreach end $ends {
        set result [classify $end]
        if {![llength $result]} {
            fault "no timed hold path through [get_full_name $end], the end of the chain on net $head"
            continue
        }
        lassign $result end_kind end_mode skew
        lappend end_kinds $end_kind
        lappend end_modes $end_mode
        if {$skew ne ""} { lappend end_skews $skew }
    }
    if {![llength $end_kinds]} continue

    set end_kinds [lsort -unique $end_kinds]
    set end_modes [lsort -unique $end_modes]
    set kind [expr {[llength $end_kinds] == 1 ? [lindex $end_kinds 0] : "mixed"}]
    set mode [expr {[llength $end_modes] == 1 ? [lindex $end_modes 0] : "both"}]
    if {$kind eq "mixed"} { dict incr mixtures [join $end_kinds " + "] }

    dict incr chain_count  $kind
    dict incr buffer_count $kind [llength $cells]
    dict incr end_count    $kind [llength $ends]
    dict lappend skews     $kind {*}$end_skews
    dict incr modes $mode [llength $cells]
}

set counted [tcl::mathop::+ {*}[dict values $buffer_count]]
if {$counted != [dict size $buffers]} {
    fault "[dict size $buffers] hold buffers, of which $counted are in chains that were classified"
}

# ======================================================================
# Every scan link
# ======================================================================

# Each scan input is followed up through buffers and inverters to the
# flop or port that drives it, counting the hold buffers on the way.
foreach side {"same gate" "across gates"} {
    dict set link_count    $side 0
    dict set link_buffered $side 0
    dict set link_held     $side 0
    dict set link_skews    $side {}
}
set from_port 0

foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SI]
    set net   [$iterm getNet]
    set held  0
    set source ""
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { set source port; break }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {[string match SDFH* [[$cell getMaster] getName]]} { set source $cell; break }
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$cell getMaster] getName]]} break
        if {[is_hold_buffer $cell]} { incr held }
        set net [[$cell findITerm A] getNet]
    }
    if {$source eq "port"} { incr from_port; continue }
    if {$source eq ""} {
        fault "scan input of [$inst getName] is driven by neither a scan flop nor a port"
        continue
    }

    set from [clock_gate $source]
    set to   [clock_gate $inst]
    if {$from eq "" || $to eq ""} {
        fault "no clock gate or clk port found for [$source getName] or [$inst getName]"
        continue
    }
    set side [expr {$from eq $to ? "same gate" : "across gates"}]
    set path_end [worst_path [sta::db_to_sta_pin $iterm]]
    if {$path_end eq ""} {
        fault "no timed hold path to [$inst getName]/SI"
        continue
    }
    dict incr link_count $side
    dict incr link_buffered $side [expr {$held > 0}]
    dict incr link_held $side $held
    dict lappend link_skews $side [hold_skew $path_end $source]
}

# ======================================================================
# Repair logs
# ======================================================================

# The count that the repairs inserted, where their logs are given
set inserted ""
if {[info exists ::env(HOLD_LOGS)] && $::env(HOLD_LOGS) ne ""} {
    set inserted 0
    set logs [glob -nocomplain -directory $::env(HOLD_LOGS) *.log]
    if {![llength $logs]} { fault "no logs in $::env(HOLD_LOGS)" }
    foreach file $logs {
        set channel [open $file r]
        foreach line [split [read $channel] "\n"] {
            if {[regexp {Inserted (\d+) hold buffers} $line -> number] ||
                [regexp {^ECO: (\d+) hold buffers in all} $line -> number]} {
                incr inserted $number
            }
        }
        close $channel
    }
    if {!$inserted} { fault "no hold repair in the logs of $::env(HOLD_LOGS)" }
    if {[dict size $buffers] > $inserted} {
        fault "[dict size $buffers] hold buffers in the layout, more than the $inserted that the repair logs inserted"
    }
}

# ======================================================================
# Report
# ======================================================================

proc mean {values} {
    if {![llength $values]} { return "-" }
    format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set lines {}
lappend lines "Hold buffers of [file tail $::env(HOLD_DB)] at FF, scan_en free"
lappend lines ""
lappend lines [format "%-26s %-11s %7s %8s %6s %8s" kind mode chains buffers ends skew_ps]
foreach kind $kinds {
    if {$kind eq "mixed" && ![dict get $chain_count $kind]} continue
    set mode [expr {[string match scan* $kind] ? "shift" : $kind eq "mixed" ? "both" : "functional"}]
    lappend lines [format "%-26s %-11s %7d %8d %6d %8s" $kind $mode [dict get $chain_count $kind] \
        [dict get $buffer_count $kind] [dict get $end_count $kind] [mean [dict get $skews $kind]]]
}
lappend lines [format "%-26s %-11s %7d %8d" all "" [dict size $chains] [dict size $buffers]]
lappend lines ""
foreach mode {shift functional both} {
    if {[dict exists $modes $mode]} {
        lappend lines [format "%-26s %8d" "buffers for $mode" [dict get $modes $mode]]
    }
}
if {$inserted ne ""} {
    lappend lines [format "%-26s %8d" "inserted by the repairs" $inserted]
}
dict for {mixture number} $mixtures {
    lappend lines "mixed chain ends: $mixture ($number)"
}

lappend lines ""
lappend lines [format "%-26s %7s %9s %8s %8s" "scan links" links buffered buffers skew_ps]
foreach side {"same gate" "across gates"} {
    lappend lines [format "%-26s %7d %9d %8d %8s" $side [dict get $link_count $side] \
        [dict get $link_buffered $side] [dict get $link_held $side] [mean [dict get $link_skews $side]]]
}
lappend lines [format "%-26s %7d" "from a scan_in port" $from_port]

lappend lines ""
lappend lines "skew_ps is the mean over the ends of the capture clock's late arrival, less the"
lappend lines "common path's pessimism, less the launch clock's early arrival."
foreach text $faults { lappend lines "FAIL  $text" }
lappend lines [expr {[llength $faults] ? "hold_buffers: [llength $faults] faults" : "hold_buffers: every hold buffer classified"}]

set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

if {[llength $faults]} { exit 1 }
