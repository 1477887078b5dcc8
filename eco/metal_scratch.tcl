# ----------------------------------------------------------------------
# metal_scratch.tcl    Changed nets routed around frozen wires
# ----------------------------------------------------------------------

# The router moves the wires of neighbouring nets to make room, even
# when they are FIXED or dont_touch. This session therefore turns every
# other net into a special net whose shapes are special wires, which
# the router never moves, and routes the changed nets alone. Their
# wiring goes back into the edited database in the splice session. The
# copy is read from the edited DEF, which holds none of the router state
# of the release run, so that the route follows from the layout alone.
set work $::env(METAL_OUT)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $work/edited.def

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set changed {}
set channel [open $work/touched.txt r]
while {[gets $channel line] >= 0} {
    if {[string match #* $line]} continue
    lassign $line name before after state
    if {$state ne "removed"} { dict set changed $name 1 }
}
close $channel

set instances_before [llength [$block getInsts]]

# ======================================================================
# Frozen nets
# ======================================================================

# The clock trunks keep the wider spacing of their non-default rule:
# their frozen wires are widened by the extra spacing on each side, so
# that a new wire stays as far from them as the release's wires do.
proc extra_spacing {net layer} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} { return 0 }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} { return 0 }
    expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}
}

set die [$block getDieArea]
set start [clock milliseconds]
set frozen 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            set layer [$shape getTechLayer]
            set extra [extra_spacing $net $layer]
            odb::dbSBox_create $special $layer \
                [expr {max([$die xMin], [$shape xMin] - $extra)}] [expr {max([$die yMin], [$shape yMin] - $extra)}] \
                [expr {min([$die xMax], [$shape xMax] + $extra)}] [expr {min([$die yMax], [$shape yMax] + $extra)}] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr frozen
}
puts [format "metal scratch: %d nets frozen as %d special shapes in %.1f s" \
    $frozen $shapes [expr {([clock milliseconds] - $start) / 1000.0}]]

# ======================================================================
# Boxes kept free
# ======================================================================

# The router knows no minimum parallel run length on adjacent tracks.
# Where an earlier pass of the change made a run shorter than the deck
# allows, a blockage on the changed net's track keeps the next route
# off that place.
if {[info exists ::env(METAL_BLOCKAGES)] && [file exists $::env(METAL_BLOCKAGES)]} {
    set channel [open $::env(METAL_BLOCKAGES) r]
    set blocked 0
    while {[gets $channel line] >= 0} {
        lassign $line name x0 y0 x1 y1
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} { error "metal scratch: no layer $name in $::env(METAL_BLOCKAGES)" }
        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
        incr blocked
    }
    close $channel
    puts "metal scratch: $blocked boxes kept free of the changed nets"
}

# ======================================================================
# Routing
# ======================================================================

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_route -allow_congestion -verbose

# Antennas are cured with metal alone, since no cell may be added.
detailed_route -output_drc $work/scratch_drc.rpt -bridge_antennas -no_timing -verbose 1

# The widened trunks break the rules against some of their frozen
# neighbours, so the rules are checked on the spliced layout only.
set opens [check_wiring]
if {[llength [$block getInsts]] != $instances_before} { error "metal scratch: the router added cells" }

# ======================================================================
# Wiring of the changed nets
# ======================================================================

# Each net's wire as the decoder reads it, in the order that the
# encoder of the splice session takes
proc wire_steps {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set steps {}
    while {1} {
        set code [$decoder next]
        switch -- $code {
            0 {
                set rule [$decoder getRule]
                lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType] \
                    [expr {$rule eq "NULL" ? "" : [[$rule getNonDefaultRule] getName]}]]
            }
            1  { lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
            2  { lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
            3  { lappend steps [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
            4  { lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
            5  { lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
            6  { lappend steps [list via [$decoder getJunctionId] [[$decoder getVia] getName]] }
            7  { lappend steps [list techvia [$decoder getJunctionId] [[$decoder getTechVia] getName]] }
            8  { lappend steps [list rect {*}[$decoder getRect]] }
            9  {
                set iterm [$decoder getITerm]
                lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
            10 { lappend steps [list bterm [[$decoder getBTerm] getName]] }
            11 { }
            12 { break }
            default { error "metal scratch: wire code $code" }
        }
        if {$code in {4 5 6 7} && [$decoder getColor] ni {NULL 0}} { error "metal scratch: coloured wire" }
    }
    return $steps
}

set routes [open $work/routes.tcl w]
set unrouted {}
set lengths {}
dict for {name -} $changed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted $name }
        continue
    }
    puts $routes [list dict set ::routes $name [wire_steps $wire]]
    lappend lengths [list $name [expr {[$wire getLength] / double([$block getDbUnitsPerMicron])}]]
}
close $routes

foreach entry [lsort -real -decreasing -index 1 $lengths] {
    puts [format "metal scratch: routed %-40s %8.2f um" {*}$entry]
}
write_def $work/scratch.def

if {[llength $unrouted]} { error "metal scratch: nets left unrouted: $unrouted" }
if {$opens} { error "metal scratch: $opens wiring faults after routing" }
