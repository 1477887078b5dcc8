# ----------------------------------------------------------------------
# clock_tree.tcl    Clock insertion, skew and Vt mix at one corner
# ----------------------------------------------------------------------

set corner  $::env(CLOCK_CORNER)
set report  $::env(CLOCK_REPORT)
set faults  {}

# Bounds on the registers' insertion: a window around a target, upper
# bounds on the mean and the spread, or none
set bounds       $::env(CLOCK_BOUNDS)
set bounds_kind  [lindex $bounds 0]
set limits       [lrange $bounds 1 end]
set bound_counts {window 2 ceiling 2 none 0}
if {![dict exists $bound_counts $bounds_kind] || [llength $limits] != [dict get $bound_counts $bounds_kind]} {
    error "clock bounds '$bounds' are not window TARGET WINDOW, ceiling MEAN SPREAD or none"
}
foreach limit $limits {
    if {![string is double -strict $limit]} { error "clock bound $limit is not a number" }
}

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

# Enable slack of each clock gate at its own clock arrival, with the
# constraints' derates and uncertainty
set enable_slack {}
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set pin [get_pins -quiet [get_full_name $cell]/ENA]
    if {![llength $pin]} { continue }
    dict set enable_slack [get_full_name $cell] [get_property $pin slack_max]
}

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
set pin_arrival {}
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
            dict set pin_arrival [get_full_name $pin],$side $insertion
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
# Each net is walked with the side of the gates that it lies on.
set tree {}
set driver_pins [dict create [get_full_name $source] 1]
set sinks {}
set others {}
set nets [list [list [get_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]] "" 0]]
set roots {}
set gate_level {}
set seen {}
set net_cells {}
while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net side depth
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell    [get_cells -of_objects $pin]
        set library [get_lib_cells -of_objects $cell]
        if {![llength $library]} {
            lappend others [get_full_name $cell]
            continue
        }
        set next $side
        if {[get_property $library is_buffer]} {
            set kind buffers
        } elseif {[get_property $library is_inverter]} {
            set kind inverters
        } elseif {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} {
            set kind gates
            set next [get_full_name $cell]
        } else {
            dict set sinks [get_full_name $pin] $side
            if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} { lappend loads sram } else { lappend loads register }
            continue
        }
        lappend loads $kind
        dict set tree [get_full_name $cell] [list $kind [get_property $library name] $next]
        if {$depth == 0} { lappend roots [get_full_name $cell] }
        if {$kind eq "gates"} { dict set gate_level [get_full_name $cell] [expr {$depth + 1}] }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            dict set driver_pins [get_full_name $output] 1
            foreach next_net [get_nets -of_objects $output] { lappend nets [list $next_net $next [expr {$depth + 1}]] }
        }
    }
    dict set net_cells [get_full_name $net] [lsort -unique $loads]
}

# A buffer whose net reaches SRAM clock pins alone is an SRAM clock
# buffer; other buffers and inverters are the trunk above the gates or
# the trees below them.
dict for {cell entry} $tree {
    lassign $entry kind name side
    if {$kind eq "gates"} { set class gates } elseif {$side ne ""} { set class below } else { set class trunk }
    if {$kind ne "gates"} {
        set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
        set loads [dict get $net_cells [get_full_name [get_nets -of_objects $output]]]
        if {$loads eq "sram"} { set class sram }
    }
    dict set tree $cell [list $kind $name $class]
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

proc statistics {values} {
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list $low [expr {$total / [llength $values]}] $high [expr {$high - $low}]
}

# ======================================================================
# Gated and ungated registers
# ======================================================================

# Registers behind a gate, and each gate's registers and own clock
# arrival
set gate_registers {}
foreach pin [dict get $pins registers] {
    set name [get_full_name $pin]
    if {![dict exists $sinks $name]} continue
    set gate [dict get $sinks $name]
    set group [expr {$gate eq "" ? "ungated" : "gated"}]
    if {$gate ne ""} { dict incr gate_registers $gate }
    foreach side {late early} {
        if {[dict exists $pin_arrival $name,$side]} {
            dict lappend arrivals $group,$side [dict get $pin_arrival $name,$side]
        }
    }
}

set gate_arrival {}
dict for {cell entry} $tree {
    if {[lindex $entry 0] ne "gates"} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $cell/CLK] vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} { fault "clock gate $cell has no clock arrival"; continue }
    dict set gate_arrival $cell [expr {([$path arrival] - [[$path start_path] arrival]) * 1e12}]
    if {![dict exists $enable_slack $cell]} { fault "clock gate $cell has no enable slack" }
}

# ======================================================================
# Power of the tree
# ======================================================================

# From sign-off's power of each instance at the workload, which must
# hold every cell of the tree
set classes {trunk below sram gates}
set class_labels {trunk "trunk above the gates" below "trees below the gates" \
                  sram "SRAM clock buffers" gates "clock gates"}
set power {}
foreach class $classes { dict set power $class {0 0.0} }
# An empty CLOCK_POWER leaves the power out, as a fault run on a copy
# of the layout alone asks; a named file that is missing fails.
set power_file $::env(CLOCK_POWER)
if {$power_file eq ""} {
    puts "clock_tree: no instance power named, power left out"
} elseif {![file readable $power_file]} {
    fault "instance power $power_file is missing"
} else {
    set instance_power {}
    set channel [open $power_file r]
    gets $channel header
    if {[lrange [split $header \t] 0 end] ne {instance cell internal_w switching_w leakage_w total_w}} {
        fault "instance power $power_file has no known header"
    }
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            fault "instance power line not read: $line"
            break
        }
        dict set instance_power [lindex $fields 0] [lindex $fields 5]
    }
    close $channel
    set missing 0
    dict for {cell entry} $tree {
        set key [string map {\\ {}} $cell]
        if {![dict exists $instance_power $key]} { incr missing; continue }
        lassign [dict get $power [lindex $entry 2]] count total
        dict set power [lindex $entry 2] [list [incr count] [expr {$total + [dict get $instance_power $key]}]]
    }
    if {$missing} { fault "$missing clock-tree cells missing from $power_file" }
}

# ======================================================================
# Insertion bounds
# ======================================================================

# The full-size chip's tree is balanced to the registers' mean insertion
# delay at this corner. The spread is the registers' late skew of the
# table below, the latest late arrival less the earliest.
set mean_late ""
if {[dict exists $arrivals registers,late]} {
    lassign [statistics [dict get $arrivals registers,late]] earliest mean_late latest spread_late
    lassign $limits first second
    switch $bounds_kind {
        window {
            if {abs($mean_late - $first) > $second} {
                fault [format "register mean insertion %.1f ps outside %.1f +- %.1f ps" $mean_late $first $second]
            }
        }
        ceiling {
            if {$mean_late > $first} {
                fault [format "register mean insertion %.2f ps over %.1f ps" $mean_late $first]
            }
            if {$spread_late > $second} {
                fault [format "register spread %.2f ps (max - min of the late arrivals) over %.1f ps" $spread_late $second]
            }
        }
    }
}

# ======================================================================
# Report
# ======================================================================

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
    foreach group {registers gated ungated srams all} {
        if {![dict exists $arrivals $group,$side]} continue
        set values [dict get $arrivals $group,$side]
        puts $channel [format "%-10s %-6s %6d %9.2f %9.2f %9.2f %9.2f" $group $side [llength $values] {*}[statistics $values]]
    }
}
puts $channel ""
if {$mean_late ne ""} {
    set spread [format "spread %.2f ps (max - min of the register late arrivals)" $spread_late]
    switch $bounds_kind {
        window  { puts $channel [format "Register mean insertion %.2f ps, window %.1f +- %.1f ps" $mean_late {*}$limits] }
        ceiling { puts $channel [format "Register mean insertion %.2f ps, at most %.1f ps; %s, at most %.1f ps" \
                      $mean_late $first $spread $second] }
        none    { puts $channel [format "Register mean insertion %.2f ps, %s, not bounded at %s" $mean_late $spread $corner] }
    }
    puts $channel ""
}
# Trunk shape: the root's cell and place, and the clock gates by the
# number of tree cells from the clock port to them, gates included
puts $channel "Clock trunk"
puts $channel ""
foreach root $roots {
    set inst [$block findInst $root]
    lassign [$inst getLocation] x y
    puts $channel [format "root %-30s %-24s at %.1f %.1f um" $root [[$inst getMaster] getName] \
        [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}
set levels {}
dict for {cell level} $gate_level { dict incr levels $level }
puts $channel "gates by level: [join [lmap level [lsort -integer [dict keys $levels]] { format "%d: %d" $level [dict get $levels $level] }] {, }]"
puts $channel ""
puts $channel "Clock-tree power at the workload (mW)"
puts $channel ""
if {$power_file eq ""} {
    puts $channel "not read: no instance power named"
} else {
    puts $channel [format "%-24s %6s %9s" part cells power]
    set total_power 0.0
    foreach class $classes {
        lassign [dict get $power $class] count total
        puts $channel [format "%-24s %6d %9.3f" [dict get $class_labels $class] $count [expr {$total * 1e3}]]
        set total_power [expr {$total_power + $total}]
    }
    puts $channel [format "%-24s %6d %9.3f" "clock tree" [dict size $tree] [expr {$total_power * 1e3}]]
}
puts $channel ""
puts $channel "Clock gates by enable slack, with the constraints' derates (ps)"
puts $channel ""
puts $channel [format "%-56s %9s %9s %9s" gate registers arrival slack]
set order [lsort -real -index 1 [lmap {cell slack} $enable_slack { list $cell $slack }]]
foreach entry $order {
    lassign $entry cell slack
    if {![dict exists $tree $cell]} continue
    set count [expr {[dict exists $gate_registers $cell] ? [dict get $gate_registers $cell] : 0}]
    set arrival [expr {[dict exists $gate_arrival $cell] ? [dict get $gate_arrival $cell] : "nan"}]
    puts $channel [format "%-56s %9d %9.2f %9.2f" $cell $count $arrival $slack]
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
