# ----------------------------------------------------------------------
# metal_splice.tcl    Routed changed nets into the edited layout
# ----------------------------------------------------------------------

set work $::env(METAL_OUT)

read_db $work/edited.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set routes {}
source $work/routes.tcl

# ======================================================================
# Wires
# ======================================================================

# The steps of metal_scratch.tcl, replayed by the encoder. Junctions
# refer to the decoder's shape numbers, which are mapped to the ones
# that the encoder gives back.
proc layer {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} { error "metal splice: no layer $name" }
    return $layer
}

proc build_wire {net steps} {
    set block [ord::get_db_block]
    if {[$net getWire] ne "NULL"} { error "metal splice: [$net getName] is still wired" }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set ids {}
    foreach step $steps {
        set arguments [lassign $step kind]
        switch -- $kind {
            path {
                lassign $arguments name type rule
                if {$rule ne ""} { error "metal splice: non-default rule $rule on [$net getName]" }
                $encoder newPath [layer $name] $type
            }
            junction {
                lassign $arguments id type
                $encoder newPath [dict get $ids $id] $type
            }
            short {
                lassign $arguments id name type
                $encoder newPathShort [dict get $ids $id] [layer $name] $type
            }
            virtual {
                lassign $arguments id name type
                $encoder newPathVirtualWire [dict get $ids $id] [layer $name] $type
            }
            point {
                lassign $arguments id x y ext
                if {$ext eq ""} {
                    dict set ids $id [$encoder addPoint $x $y]
                } else {
                    dict set ids $id [$encoder addPoint $x $y $ext]
                }
            }
            via {
                lassign $arguments id name
                set via [$block findVia $name]
                if {$via eq "NULL"} { error "metal splice: no via $name" }
                dict set ids $id [$encoder addVia $via]
            }
            techvia {
                lassign $arguments id name
                set via [$::tech findVia $name]
                if {$via eq "NULL"} { error "metal splice: no via $name" }
                dict set ids $id [$encoder addTechVia $via]
            }
            rect {
                $encoder addRect {*}$arguments
            }
            iterm {
                lassign $arguments name pin
                set iterm [[$block findInst $name] findITerm $pin]
                if {[$iterm getNet] ne $net} { error "metal splice: $name $pin is not on [$net getName]" }
                $encoder addITerm $iterm
            }
            bterm {
                set bterm [$block findBTerm [lindex $arguments 0]]
                if {[$bterm getNet] ne $net} { error "metal splice: port [$bterm getName] is not on [$net getName]" }
                $encoder addBTerm $bterm
            }
        }
    }
    $encoder end
}

set count 0
dict for {name steps} $routes {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "metal splice: no net $name" }
    build_wire $net $steps
    incr count
}

set channel [open $work/touched.txt r]
set missing {}
while {[gets $channel line] >= 0} {
    if {[string match #* $line]} continue
    lassign $line name before after state
    if {$state eq "removed" || $after < 2} continue
    if {![dict exists $routes $name]} { lappend missing $name }
}
close $channel
if {[llength $missing]} { error "metal splice: no wiring for $missing" }
puts "metal splice: $count nets wired"

# ======================================================================
# Checks
# ======================================================================

proc violation_count {report} {
    detailed_route -check_only -output_drc $report
    set channel [open $report r]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

set violations [violation_count $work/splice_check.rpt]
set opens [check_wiring]
set antennas [check_antennas -report_file $work/splice_antennas.rpt]
puts "metal splice: $violations routing violations, $opens wiring faults, $antennas antenna violations"

write_def $work/spliced.def
if {$violations || $opens || $antennas} { error "metal splice: the spliced layout has faults" }

write_db $work/6_1_fill.odb
