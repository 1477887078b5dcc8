# ----------------------------------------------------------------------
# clock_tree.tcl    Clock insertion, skew and Vt mix at one corner
# ----------------------------------------------------------------------

set corner  $::env(CLOCK_CORNER)
set report  $::env(CLOCK_REPORT)
set faults  {}

proc fault {text} {
    global faults
    lappend faults $text
    puts "FAIL  $text"
}

# ======================================================================
# Design at one corner
# ======================================================================

# One corner a session: with two loaded, the timer mixes their delays.
set libraries $::env(CLOCK_LIBS)
if {![llength $libraries]} { error "no Liberty files for $corner" }
foreach file $libraries {
    if {![file readable $file]} { error "Liberty file $file is missing" }
    if {[regexp {_(SS|TT|FF)_} [file tail $file] -> tag] && $tag ne $corner} {
        error "Liberty file [file tail $file] is of $tag, not $corner"
    }
    read_liberty $file
}

set spef $::env(CLOCK_SPEF)
if {![file readable $spef]} { error "parasitics $spef are missing" }
read_db $::env(CLOCK_DB)
read_spef $spef

# ======================================================================
# Clock
# ======================================================================

# The constraints without set_driving_cell, as for the timing views, so
# that the insertion delay counts from the clk pin. Without derates and
# source latency the figures are those of the built tree alone.
set channel [open $::env(CLOCK_SDC) r]
set lines   [split [read $channel] "\n"]
close $channel

set channel [file tempfile sdc clock_tree.sdc]
foreach line $lines {
    if {![regexp {^\s*set_driving_cell\M} $line]} { puts $channel $line }
}
close $channel
read_sdc $sdc
file delete $sdc

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate

# Arrivals everywhere before the pins are read one by one
sta::find_timing

set clocks [all_clocks]
if {[llength $clocks] != 1} { error "[llength $clocks] clocks, where the tree is built for one" }
set clock  [lindex $clocks 0]
set source [lindex [get_property $clock sources] 0]

# ======================================================================
# Clock pins
# ======================================================================

set block [ord::get_db_block]
set pins  {registers {} srams {}}
foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        dict lappend pins srams $pin
    } else {
        dict lappend pins registers $pin
    }
}

# Arrival of the clock's rising edge at each pin, in ps, early and late
set arrivals {}
set stray {}
dict for {group members} $pins {
    foreach pin $members {
        set vertex [lindex [$pin vertices] 0]
        foreach side {early late} min_max {min max} {
            set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
            if {$path eq "NULL" || $path eq ""} { lappend stray [get_full_name $pin]; break }
            set start [$path start_path]
            if {[$start edge] ne "^" || [get_full_name [$start pin]] ne [get_full_name $source]} {
                lappend stray [get_full_name $pin]
                break
            }
            set insertion [expr {([$path arrival] - [$start arrival]) * 1e12}]
            dict lappend arrivals $group,$side $insertion
            dict lappend arrivals all,$side $insertion
        }
    }
}

foreach group {registers srams} label {register SRAM} {
    if {![llength [dict get $pins $group]]} { fault "no $label clock pins at $corner" }
}
if {[llength $stray]} {
    fault "[llength $stray] clock pins without a rise from the clock's rising edge, such as [lrange $stray 0 2]"
}

# ======================================================================
# Clock-tree cells
# ======================================================================

# From the clock source through buffers, inverters and the gates that
# pass the clock on, which are the clock gates here, to the pins that
# end the tree.
set tree {}
set driver_pins [dict create [get_full_name $source] 1]
set sinks {}
set others {}
set nets [get_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]]
set seen {}
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell    [get_cells -of_objects $pin]
        set library [get_lib_cells -of_objects $cell]
        if {![llength $library]} {
            lappend others [get_full_name $cell]
            continue
        }
        if {[get_property $library is_buffer]} {
            set kind buffers
        } elseif {[get_property $library is_inverter]} {
            set kind inverters
        } elseif {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} {
            set kind gates
        } else {
            dict set sinks [get_full_name $pin] 1
            continue
        }
        dict set tree [get_full_name $cell] [list $kind [get_property $library name]]
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            dict set driver_pins [get_full_name $output] 1
            lappend nets {*}[get_nets -of_objects $output]
        }
    }
}

set unreached 0
dict for {group members} $pins {
    foreach pin $members {
        if {![dict exists $sinks [get_full_name $pin]]} { incr unreached }
    }
}
if {$unreached} { fault "$unreached clock pins lie off the tree from [get_full_name $source]" }

# A clock net that the file does not cover would be timed on estimates.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare 0
foreach line [split $text "\n"] {
    if {[dict exists $driver_pins [string trim $line]]} { incr bare }
}
if {$bare} { fault "$bare clock nets without parasitics from $spef" }
if {[llength $others]} { fault "[llength $others] cells without Liberty on the clock, such as [lrange $others 0 2]" }

set flavors {SL SLVT L LVT R RVT}
set vt {}
foreach kind {buffers inverters gates} {
    foreach flavor {SLVT LVT RVT} { dict set vt $kind,$flavor 0 }
}
dict for {cell entry} $tree {
    lassign $entry kind name
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} { fault "clock-tree cell $cell ($name) of no known Vt"; continue }
    dict incr vt $kind,[dict get $flavors $suffix]
}

# ======================================================================
# Report
# ======================================================================

proc statistics {values} {
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list $low [expr {$total / [llength $values]}] $high [expr {$high - $low}]
}

set channel [open $report w]
puts $channel "Clock tree of [$block getName] at $corner"
puts $channel ""
puts $channel [format "%-12s %s" Layout $::env(CLOCK_DB)]
puts $channel [format "%-12s %s" Parasitics $spef]
puts $channel [format "%-12s %s" Constraints "$::env(CLOCK_SDC) without set_driving_cell, no derates, no source latency"]
foreach file $libraries {
    puts $channel [format "%-12s %s" Liberty $file]
}
puts $channel ""
puts $channel "Insertion delay of the rising edge from [get_full_name $source] to the clock pins (ps)"
puts $channel ""
puts $channel [format "%-10s %-6s %6s %9s %9s %9s %9s" group side pins min mean max skew]
foreach side {late early} {
    foreach group {registers srams all} {
        if {![dict exists $arrivals $group,$side]} continue
        set values [dict get $arrivals $group,$side]
        puts $channel [format "%-10s %-6s %6d %9.2f %9.2f %9.2f %9.2f" $group $side [llength $values] {*}[statistics $values]]
    }
}
puts $channel ""
puts $channel "Clock-tree cells by Vt"
puts $channel ""
puts $channel [format "%-10s %6s %6s %6s %6s" kind SLVT LVT RVT total]
set slvt 0
set drivers 0
foreach kind {buffers inverters gates} {
    set counts [lmap flavor {SLVT LVT RVT} { dict get $vt $kind,$flavor }]
    puts $channel [format "%-10s %6d %6d %6d %6d" $kind {*}$counts [tcl::mathop::+ {*}$counts]]
    if {$kind ne "gates"} {
        incr slvt [lindex $counts 0]
        incr drivers [tcl::mathop::+ {*}$counts]
    }
}
puts $channel ""
if {$drivers} {
    puts $channel [format "SLVT share of clock buffers and inverters %.1f %%" [expr {100.0 * $slvt / $drivers}]]
} else {
    fault "no clock buffers or inverters"
}
foreach text $faults { puts $channel "FAIL  $text" }
close $channel

if {[llength $faults]} {
    puts "clock_tree: [llength $faults] faults at $corner"
    exit 1
}
puts "clock_tree: $corner written to $report"
