# ----------------------------------------------------------------------
# reset_paths.tcl    Timing of every path from rst_n
# ----------------------------------------------------------------------

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "$name is not set" }
    return $::env($name)
}

proc readable {file} {
    if {![file readable $file]} { error "$file cannot be read" }
    return $file
}

set mode   [setting RESET_MODE]
set corner [setting RESET_CORNER]
set period [setting CCAL_PERIOD]
set label  "$mode, $period ps, $corner"
set handshake {s_axis_tready m_axis_tvalid}

# ======================================================================
# Design
# ======================================================================

foreach file [setting RESET_LIBS] { read_liberty [readable $file] }
read_verilog [readable [setting RESET_NETLIST]]
link_design ccal

# The reader makes a black box of a cell that no library holds, and a
# path through it would be lost without a word.
set boxes {}
foreach cell [get_cells *] {
    if {[$cell liberty_cell] eq "NULL"} { lappend boxes [get_full_name $cell] }
}
if {[llength $boxes]} { error "[llength $boxes] cells are in no library, such as [lindex $boxes 0]" }

read_spef [readable [setting RESET_SPEF]]
set ::clock_tree_built 1
read_sdc [readable [setting RESET_SDC]]
set_propagated_clock [all_clocks]

foreach port [concat rst_n $handshake] {
    if {![llength [get_ports -quiet $port]]} { error "port $port is not in the netlist" }
}

# The flow and sign-off leave the set and clear arcs of flops out of the
# search, so a path through an asynchronous set is timed only here.
set sta_preset_clear_arcs_enabled 1

# ======================================================================
# Reach of rst_n
# ======================================================================

# Every arc but the timing checks is followed, whatever the search
# enables, so that a path that an exception or a constant hides from the
# timer is still found. A pin with a check, or an output port, is an end.
proc is_end {vertex} {
    if {[sta::Pin_is_top_level_port [$vertex pin]]} { return 1 }
    set found 0
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
        if {[sta::timing_role_is_check [[$edges next] role]]} { set found 1; break }
    }
    $edges finish
    return $found
}

set start [lindex [[sta::get_port_pin [get_ports rst_n]] vertices] 0]
set before($start) ""
set queue [list $start]
set ends {}
while {[llength $queue]} {
    set queue [lassign $queue vertex]
    if {$vertex ne $start && [is_end $vertex]} { lappend ends $vertex }
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[sta::timing_role_is_check [$edge role]]} continue
        set next [$edge to]
        if {[info exists before($next)]} continue
        set before($next) $vertex
        lappend queue $next
    }
    $edges finish
}
if {![llength $ends]} { error "rst_n reaches no timing end" }

proc chain {vertex} {
    set pins {}
    while {$vertex ne ""} {
        set pins [linsert $pins 0 [get_full_name [$vertex pin]]]
        set vertex $::before($vertex)
    }
    join $pins " -> "
}

# Parasitics of every net that rst_n reaches
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    error "parasitic annotation report not understood"
}
foreach line [split $annotation "\n"] {
    if {[string match " *" $line]} { set bare([string trim $line]) 1 }
}
foreach vertex [array names before] {
    set pin [$vertex pin]
    if {[sta::Pin_is_driver $pin] && [info exists bare([get_full_name $pin])]} {
        error "net of [get_full_name $pin] has no parasitics in [setting RESET_SPEF]"
    }
}

# ======================================================================
# Timing of each end
# ======================================================================

set end_pins [lmap vertex $ends { $vertex pin }]
set results {}
foreach kind {max min} role {setup hold} {
    set found [find_timing_paths -from [get_ports rst_n] -to $end_pins -path_delay $kind -unconstrained \
                   -group_path_count [expr {4 * [llength $end_pins]}] -endpoint_path_count 1]
    foreach path_end $found {
        set name [get_full_name [$path_end pin]]
        if {[$path_end is_unconstrained]} {
            dict set results $name $role unconstrained
            continue
        }
        set slack [get_property $path_end slack]
        if {![string is double -strict $slack]} { error "slack '$slack' at $name not understood" }
        if {[dict exists $results $name $role] && [dict get $results $name $role] ne "unconstrained"
            && [dict get $results $name $role] <= $slack} continue
        dict set results $name $role $slack
    }
}

proc figure {value} {
    if {[string is double -strict $value]} { return [format %.2f $value] }
    return $value
}

set faults 0
proc fault {text} {
    puts "FAIL  $text"
    incr ::faults
}

set worst {setup {} hold {}}
puts [format "%-6s %-56s %14s %14s" end pin "setup ps" "hold ps"]
foreach vertex $ends {
    set name [get_full_name [$vertex pin]]
    foreach role {setup hold} {
        set value($role) [expr {[dict exists $results $name $role] ? [dict get $results $name $role] : "none"}]
    }
    puts [format "%-6s %-56s %14s %14s" end $name [figure $value(setup)] [figure $value(hold)]]

    # The hold false path from rst_n is stated in the constraints, so an
    # end without a hold path is no fault. Every end needs a setup path.
    if {$value(setup) eq "none"} { fault "no timed setup path from rst_n to $name" }
    foreach role {setup hold} {
        if {$value($role) eq "unconstrained"} {
            fault "unconstrained $role path from rst_n to $name"
        } elseif {[string is double -strict $value($role)]} {
            if {$value($role) < 0} { fault "$role slack [figure $value($role)] ps from rst_n to $name" }
            set current [dict get $worst $role]
            if {$current eq "" || $value($role) < [lindex $current 0]} {
                dict set worst $role [list $value($role) $name [$vertex pin]]
            }
        }
    }
}

# ======================================================================
# Handshake outputs
# ======================================================================

foreach port $handshake {
    set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
    if {![info exists before($vertex)]} {
        puts "output $port not reached"
        continue
    }
    set line "output $port reached"
    foreach role {setup hold} {
        append line " $role [figure [expr {[dict exists $results $port $role] ? [dict get $results $port $role] : "none"}]]"
    }
    puts $line
    fault "rst_n reaches $port: [chain $vertex]"
    foreach kind {max min} role {setup hold} {
        if {![dict exists $results $port $role]} continue
        report_checks -from [get_ports rst_n] -to [get_ports $port] -path_delay $kind -unconstrained \
            -format full_clock_expanded -fields {slew cap} -digits 2
    }
}

# ======================================================================
# Verdict
# ======================================================================

foreach role {setup hold} kind {max min} {
    if {[dict get $worst $role] eq ""} {
        puts "worst $role none"
        continue
    }
    lassign [dict get $worst $role] slack name pin
    puts "worst $role [figure $slack] ps at $name"
    report_checks -from [get_ports rst_n] -to $pin -path_delay $kind \
        -format full_clock_expanded -digits 2
}
puts "ends [llength $ends]"

if {$faults} {
    puts "reset paths: FAIL ($label): $faults faults"
    exit 1
}
puts "reset paths: PASS ($label)"
