# ----------------------------------------------------------------------
# check_floorplan.tcl    Placed layout against the floorplan and scan plan
# ----------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set faults   0

proc fault {text} {
    global faults
    incr faults
    puts "FAIL  $text"
}

proc pass {text} {
    puts "ok    $text"
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ======================================================================
# Settings
# ======================================================================

# The outline's figures from its own settings file, the routing layers
# from the flow's
source [file join [file dirname [info script]] settings.tcl]

set needed {DIE_AREA 4 CORE_AREA 4 CCAL_KEEPOUT_ROWS 1 CCAL_ARRANGEMENT 0
            CHECK_UTILIZATION 1 CHECK_UTILIZATION_BAND 1 MIN_ROUTING_LAYER 0 MAX_ROUTING_LAYER 0
            CCAL_SRAM_MACROS 0 CCAL_SRAM_COUNT 1}
if {[catch {read_settings [list $::env(CHECK_OUTLINE) $::env(CHECK_CONFIG)] $needed} settings]} {
    foreach line [split $settings "\n"] { fault "settings: $line" }
    puts "check_floorplan: $faults faults"
    exit 1
}
set keepout_rows [dict get $settings CCAL_KEEPOUT_ROWS]
if {![string is integer -strict $keepout_rows] || $keepout_rows <= 0} {
    fault "settings: CCAL_KEEPOUT_ROWS is $keepout_rows, not a count of rows"
    puts "check_floorplan: $faults faults"
    exit 1
}
set sram_count [dict get $settings CCAL_SRAM_COUNT]
if {![string is integer -strict $sram_count] || $sram_count <= 0} {
    fault "settings: CCAL_SRAM_COUNT is $sram_count, not a count of macros"
    puts "check_floorplan: $faults faults"
    exit 1
}

if {[dict get $settings MAX_ROUTING_LAYER] eq "M7" && [dict get $settings MIN_ROUTING_LAYER] in {M1 M2}} {
    pass "signal routing layers [dict get $settings MIN_ROUTING_LAYER] to M7"
} else {
    fault "signal routing layers are [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not within M1 to M7"
}

# ======================================================================
# Layout
# ======================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach sram [dict get $settings CCAL_SRAM_MACROS] { read_lef $platform/lef/$sram.lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ======================================================================
# Outline
# ======================================================================

# The figures below are measured on the layout's own die, less the
# outline's margins, so that a layout of another outline shows its own
# utilization. The rows cannot give the core, because the macro column
# cuts them short of its west edge.
set die [box_of [$block getDieArea]]
lassign [lmap value [dict get $settings DIE_AREA]  {dbu $value}] outline_x0 outline_y0 outline_x1 outline_y1
lassign [lmap value [dict get $settings CORE_AREA] {dbu $value}] inner_x0 inner_y0 inner_x1 inner_y1
if {$die ne [list $outline_x0 $outline_y0 $outline_x1 $outline_y1]} {
    fault "die [lmap value $die {microns $value}] differs from the outline's DIE_AREA"
}
lassign $die die_x0 die_y0 die_x1 die_y1
set core_x0 [expr {$die_x0 + $inner_x0 - $outline_x0}]
set core_y0 [expr {$die_y0 + $inner_y0 - $outline_y0}]
set core_x1 [expr {$die_x1 - $outline_x1 + $inner_x1}]
set core_y1 [expr {$die_y1 - $outline_y1 + $inner_y1}]

set ratio [expr {double($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
if {abs($ratio - 1.5) > 0.005} { fault [format "outline is %.3f:1, not 3:2" $ratio] } else { pass "outline 3:2" }

# Keep-out: CCAL_KEEPOUT_ROWS whole rows square, on whole sites, from the
# core's southeast corner out to the die edges.
set row_height [dbu 0.27]
set site_width [dbu 0.054]
set side       [expr {$keepout_rows * $row_height}]
set keep_west  [expr {$core_x0 + (($core_x1 - $side - $core_x0) / $site_width) * $site_width}]
set keep_north [expr {$core_y0 + $side}]
set keepout    [list $keep_west $die_y0 $die_x1 $keep_north]

# ======================================================================
# Cell classes
# ======================================================================

# A standard cell counts as a logic cell when it has a signal output, so
# tie cells are logic cells, and fill, decap and tap cells are not.
proc cell_class {master} {
    if {[$master isBlock]} { return macro }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] in {OUTPUT INOUT}} { return logic }
    }
    if {[$master getType] eq "CORE_WELLTAP"} { return tap }
    return fill
}

set classes {}
foreach class {logic tap fill macro} {
    dict set count $class 0
    dict set area  $class 0.0
    dict set slvt  $class 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {![dict exists $classes $name]} { dict set classes $name [cell_class $master] }
    set class [dict get $classes $name]
    dict incr count $class
    dict set area $class [expr {[dict get $area $class] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match *_ASAP7_75t_SL $name]} { dict incr slvt $class }
}

# ======================================================================
# Utilization less the keep-out
# ======================================================================

# Logic and tap cells and the macros' outlines over the core less the
# keep-out. Fill and decap cells only take up what is left, so they are
# not counted.
set core_area    [expr {[microns [expr {$core_x1 - $core_x0}]] * [microns [expr {$core_y1 - $core_y0}]]}]
set keepout_area [expr {[microns $side] * [microns [expr {$core_x1 - $keep_west}]]}]
set used_area    [expr {[dict get $area logic] + [dict get $area tap] + [dict get $area macro]}]
set utilization  [expr {100.0 * $used_area / ($core_area - $keepout_area)}]

set figure [format "utilization less the keep-out %.1f %% = (logic %.1f + taps %.1f + macros %.1f um2) / (core %.1f - keep-out %.1f um2), fill and decap not counted" \
    $utilization [dict get $area logic] [dict get $area tap] [dict get $area macro] $core_area $keepout_area]
set target [dict get $settings CHECK_UTILIZATION]
set band   [dict get $settings CHECK_UTILIZATION_BAND]
if {$utilization < $target - $band || $utilization > $target + $band} {
    fault "$figure, outside $target +- $band %"
} else {
    pass $figure
}

# ======================================================================
# Threshold voltages
# ======================================================================

set cells     [dict get $count logic]
set instances [expr {$cells + [dict get $count tap] + [dict get $count fill]}]
set slvt_all  [expr {[dict get $slvt logic] + [dict get $slvt tap] + [dict get $slvt fill]}]
set share     [expr {100.0 * [dict get $slvt logic] / max($cells, 1)}]
set figure [format "SLVT %d of %d logic cells, %.1f %%; of all %d standard-cell instances %.1f %%" \
    [dict get $slvt logic] $cells $share $instances [expr {100.0 * $slvt_all / max($instances, 1)}]]
if {!$cells} {
    fault "no logic cells"
} elseif {$share > 35.0} {
    fault "$figure, over 35 % of the logic cells"
} else {
    pass $figure
}

# ======================================================================
# Keep-out empty
# ======================================================================

set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [box_of [$inst getBBox]] $keepout]} { lappend intruders [$inst getName] }
}
if {[llength $intruders]} {
    fault "[llength $intruders] instances in the keep-out, such as [lrange $intruders 0 2]"
} else {
    pass "no instance in the keep-out"
}

foreach row [$block getRows] {
    if {[overlaps [box_of [$row getBBox]] $keepout]} { fault "row [$row getName] reaches into the keep-out" }
}

set low_layers {M1 M2 M3 M4 M5 M6 M7}
set shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} { set via [$sbox getTechVia] }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$sbox getTechLayer] getName]]
            }
            foreach layer $layers {
                if {$layer in $low_layers && [overlaps [box_of $sbox] $keepout]} { incr shapes }
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set piece [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $piece]} {
                set layer [$piece cget -layer]
                if {$layer ne "NULL" && [$layer getName] in $low_layers && [overlaps [box_of [$piece cget -shape]] $keepout]} { incr shapes }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] in $low_layers && [overlaps [box_of $box] $keepout]} { incr shapes }
        }
    }
}
if {$shapes} { fault "$shapes M1 to M7 shapes in the keep-out" } else { pass "no M1 to M7 shape in the keep-out" }

# ======================================================================
# Supply layers
# ======================================================================

# Below M8 only the followpin rails (M1, M2) and the pads of via stacks;
# straps on M8 and M9; supply pins on M9.
set straps {}
set wide 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            set layer [[$sbox getTechLayer] getName]
            set width [expr {min([$sbox getDX], [$sbox getDY])}]
            set length [expr {max([$sbox getDX], [$sbox getDY])}]
            if {$layer in {M1 M2}} {
                if {$width > [dbu 0.018] || [$sbox getDX] < [$sbox getDY]} { incr wide }
            } elseif {$layer in {M3 M4 M5 M6 M7}} {
                if {$length > [dbu 2.0]} { incr wide }
            } else {
                dict incr straps $layer
            }
        }
    }
}
if {$wide} { fault "$wide supply shapes below M8 are neither rails nor via pads" } else { pass "below M8 only rails and via stacks" }
if {![dict exists $straps M9]} { fault "no M9 supply straps" }
if {![dict exists $straps M8]} { fault "no M8 supply straps" }

foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { fault "no supply pin $name"; continue }
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
    if {[lsort -unique $layers] ne "M9"} { fault "$name pins on [lsort -unique $layers], not M9 only" } else { pass "$name pins on M9" }
}

# ======================================================================
# Macros
# ======================================================================

# Orientation, and place: the read and write pins of every SRAM face the
# logic that uses them. A wrapper holds one macro, u_macro, or several,
# u_macro_0 upward, each a slice of the word.
set found {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(u_\w+)[./]u_macro(?:_(\d+))?$} $name -> wrapper index]} {
        lappend found [list $name $inst $wrapper $index]
    }
}
set macros     {}
set slice      {}
set sram_names {}
foreach entry [lsort -dictionary -index 0 $found] {
    lassign $entry name inst wrapper index
    dict lappend macros $wrapper $inst
    dict set slice $inst $index
    dict set sram_names $inst $name
}
if {[dict size $slice] != $sram_count} {
    fault "expected $sram_count SRAM macros, found [dict size $slice]"
}

# The wrapper's macros as one box
proc macro_box {wrapper} {
    global macros
    if {![dict exists $macros $wrapper]} { return {} }
    set boxes [lmap inst [dict get $macros $wrapper] { box_of [$inst getBBox] }]
    lassign [lindex $boxes 0] x0 y0 x1 y1
    foreach box $boxes {
        set x0 [expr {min($x0, [lindex $box 0])}]
        set y0 [expr {min($y0, [lindex $box 1])}]
        set x1 [expr {max($x1, [lindex $box 2])}]
        set y1 [expr {max($y1, [lindex $box 3])}]
    }
    list $x0 $y0 $x1 $y1
}

proc wrapper_macros {wrapper} {
    global macros
    expr {[dict exists $macros $wrapper] ? [dict get $macros $wrapper] : {}}
}

# The side of a macro's signal pins as placed: the master's edge in R0,
# with east and west swapped by MY and R180
proc pin_side {master orient} {
    set west 0
    set east 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set box [$mterm getBBox]
        if {[$box xMin] == 0} { incr west }
        if {[$box xMax] == [$master getWidth]} { incr east }
    }
    if {$west == $east || $orient ni {R0 MX MY R180}} { return "" }
    set side [expr {$west ? "west" : "east"}]
    if {$orient in {MY R180}} { set side [expr {$side eq "west" ? "east" : "west"}] }
    return $side
}

set arrangement [dict get $settings CCAL_ARRANGEMENT]

if {$arrangement in {lanes rows}} {

    # ------------------------------------------------------------------
    # Narrow arrangements
    # ------------------------------------------------------------------

    # Slices of 32 bits. Every store is a pair of slices facing one
    # channel, u_macro_0 in the west with its pins east and u_macro_1 in
    # the east with its pins west; coupler slice k of both stores faces
    # one channel on the south edge under lane k, read data north. Each
    # macro is judged on a line of its own.
    set pitch      [dbu 10.8]
    set least      [dbu 8.0]
    set edge_reach [expr {8 * $row_height}]
    set expected   {}
    set notes      {}
    set roles      {}

    # M9 straps of each supply net as laid
    set supply {VDD {} VSS {}}
    foreach net [$block getNets] {
        if {[$net getName] ni {VDD VSS}} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9" || [$sbox getDY] <= [$sbox getDX]} continue
                dict lappend supply [$net getName] [box_of $sbox]
            }
        }
    }

    # Lane spans, west to east, of the sliced registers as placed
    set spans {}
    set records [open $::env(CHECK_SLICES) r]
    foreach line [split [read $records] "\n"] {
        set name [lindex [split [string trim $line]] 0]
        if {![regexp {^gen_lane\[(\d+)\]} [string map {\\ {}} $name] -> lane]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        lassign [box_of [$inst getBBox]] x0 - x1
        if {[dict exists $spans $lane]} {
            lassign [dict get $spans $lane] west east
            set x0 [expr {min($x0, $west)}]
            set x1 [expr {max($x1, $east)}]
        }
        dict set spans $lane [list $x0 $x1]
    }
    close $records
    set lanes [lsort -integer [dict keys $spans]]

    # Slices of each wrapper and their orientations
    set stores {u_cap0 u_cap1 u_corr}
    foreach store $stores {
        set insts [wrapper_macros $store]
        if {[lmap inst $insts { dict get $slice $inst }] ne {0 1}} {
            fault "$store holds [llength $insts] macros, not the slices u_macro_0 and u_macro_1"
        }
        foreach inst $insts orient {MY R0} { dict set expected $inst $orient }
    }
    foreach store {u_cpl0 u_cpl1} orient {R180 MX} {
        set indices [lmap inst [wrapper_macros $store] { dict get $slice $inst }]
        if {$indices ne $lanes} {
            fault "$store holds slices [expr {[llength $indices] ? $indices : {none}}], not one for each lane of $lanes"
        }
        foreach inst [wrapper_macros $store] { dict set expected $inst $orient }
    }
    set workspace [wrapper_macros u_ws]
    if {[llength $workspace] != 1 || [dict get $slice [lindex $workspace 0]] ne ""} {
        fault "u_ws holds [llength $workspace] macros, not u_macro alone"
    }
    foreach inst $workspace { dict set expected $inst MY }

    # Stores: facing pairs, in the west column with the capture pair at
    # the top (lanes), or on the north edge from the west corner (rows)
    set corr_box [macro_box u_corr]
    foreach store $stores {
        if {[llength [wrapper_macros $store]] != 2} continue
        lassign [wrapper_macros $store] low high
        set low_box  [box_of [$low getBBox]]
        set high_box [box_of [$high getBBox]]
        if {[lindex $low_box 1] != [lindex $high_box 1] || [lindex $low_box 2] > [lindex $high_box 0]} {
            dict lappend notes $low "not level with and west of its east slice"
            dict lappend notes $high "not level with and east of its west slice"
        }
        set box [macro_box $store]
        set north_gap [expr {$core_y1 - [lindex $box 3]}]
        set on_north  [expr {$north_gap >= 0 && $north_gap < $edge_reach}]
        if {$arrangement eq "lanes"} {
            if {[lindex $low_box 0] - $core_x0 >= $pitch} { dict lappend notes $low "not in the west column" }
            if {$store ne "u_corr" && [llength $corr_box] && [lindex $box 1] < [lindex $corr_box 3]} {
                foreach inst [list $low $high] { dict lappend notes $inst "not above u_corr at the top of the column" }
            }
            if {$store eq "u_cap0" && !$on_north} {
                foreach inst [list $low $high] { dict lappend notes $inst "not at the top of the column on the north edge" }
            }
        } else {
            if {!$on_north} {
                foreach inst [list $low $high] { dict lappend notes $inst "off the north edge" }
            }
            if {$store eq "u_cap0" && [lindex $low_box 0] - $core_x0 >= $pitch} {
                dict lappend notes $low "not in the west corner"
            }
        }
    }

    # Coupler pair k on the south edge, centred within lane k's span
    foreach lane $lanes {
        set pair {}
        foreach store {u_cpl0 u_cpl1} {
            foreach inst [wrapper_macros $store] {
                if {[dict get $slice $inst] eq $lane} { lappend pair $inst }
            }
        }
        if {[llength $pair] != 2} {
            foreach inst $pair { dict lappend notes $inst "faces no slice $lane of the other coupler store" }
            continue
        }
        lassign $pair low high
        set low_box  [box_of [$low getBBox]]
        set high_box [box_of [$high getBBox]]
        if {[lindex $low_box 1] != [lindex $high_box 1] || [lindex $low_box 2] > [lindex $high_box 0]} {
            dict lappend notes $low "not level with and west of u_cpl1 slice $lane"
            dict lappend notes $high "not level with and east of u_cpl0 slice $lane"
        }
        set centre [expr {([lindex $low_box 0] + [lindex $high_box 2]) / 2}]
        lassign [dict get $spans $lane] span_west span_east
        set span [format "lane %d (%.3f to %.3f um)" $lane [microns $span_west] [microns $span_east]]
        foreach inst $pair {
            set south_gap [expr {[lindex [box_of [$inst getBBox]] 1] - $core_y0}]
            if {$south_gap < 0 || $south_gap >= $edge_reach} { dict lappend notes $inst "off the south edge" }
            if {$centre < $span_west || $centre > $span_east} {
                dict lappend notes $inst [format "pair centre %.3f um outside the registers of %s" [microns $centre] $span]
            } else {
                dict set roles $inst [format "%s, pair centre %.3f um" $span [microns $centre]]
            }
        }
    }

    # Workspace on the north edge, east of the correlation store (rows)
    foreach inst $workspace {
        set box [box_of [$inst getBBox]]
        set north_gap [expr {$core_y1 - [lindex $box 3]}]
        if {$north_gap < 0 || $north_gap >= $edge_reach} { dict lappend notes $inst "off the north edge" }
        if {$arrangement eq "rows" && [llength $corr_box] && [lindex $box 0] < [lindex $corr_box 2]} {
            dict lappend notes $inst "not east of u_corr"
        }
    }

    # Every macro: orientation, core, keep-out, grid, overlaps, straps
    # and the clear space before its pin edge, along its height, to the
    # nearest macro or the core edge
    set all [dict keys $slice]
    foreach inst $all {
        set name   [dict get $sram_names $inst]
        set orient [$inst getOrient]
        set box    [box_of [$inst getBBox]]
        lassign $box x0 y0 x1 y1
        set problems {}

        if {![dict exists $expected $inst]} {
            lappend problems "has no rule"
        } elseif {$orient ne [dict get $expected $inst]} {
            lappend problems "is $orient, not [dict get $expected $inst]"
        }
        if {[dict exists $notes $inst]} { lappend problems {*}[dict get $notes $inst] }
        if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} { lappend problems "leaves the core" }
        if {[overlaps $box $keepout]} { lappend problems "lies in the keep-out" }
        if {($x0 - $core_x0) % $site_width || ($y0 - $core_y0) % $row_height} { lappend problems "is off the placement grid" }
        foreach other $all {
            if {$other ne $inst && [overlaps $box [box_of [$other getBBox]]]} {
                lappend problems "overlaps [dict get $sram_names $other]"
            }
        }

        set crossing {}
        foreach net {VSS VDD} {
            set strap ""
            foreach candidate [dict get $supply $net] {
                lassign $candidate sx0 sy0 sx1 sy1
                if {$sx0 >= $x0 && $sx1 <= $x1 && $sy0 <= $y0 && $sy1 >= $y1} { set strap $sx0; break }
            }
            if {$strap eq ""} {
                lappend problems "crossed by no M9 $net strap"
            } else {
                lappend crossing [format "%s %.3f" $net [microns $strap]]
            }
        }

        set side [pin_side [$inst getMaster] $orient]
        set clear 0
        if {$side eq "east"} {
            set limit $core_x1
            foreach other $all {
                lassign [box_of [$other getBBox]] ox0 oy0 ox1 oy1
                if {$other ne $inst && $oy0 < $y1 && $oy1 > $y0 && $ox1 > $x1} { set limit [expr {min($limit, max($ox0, $x1))}] }
            }
            set clear [expr {$limit - $x1}]
        } elseif {$side eq "west"} {
            set limit $core_x0
            foreach other $all {
                lassign [box_of [$other getBBox]] ox0 oy0 ox1 oy1
                if {$other ne $inst && $oy0 < $y1 && $oy1 > $y0 && $ox0 < $x0} { set limit [expr {max($limit, min($ox1, $x0))}] }
            }
            set clear [expr {$x0 - $limit}]
        } else {
            set side "on neither side"
        }
        if {$clear < $least} {
            lappend problems [format "pins face %.3f um of clear space %s, under 8 um" [microns $clear] $side]
        }

        if {[llength $problems]} {
            fault "$name [join $problems {; }]"
        } else {
            set text [format "%s %s at %.3f %.3f, straps %s, %.3f um channel %s" $name $orient \
                [microns $x0] [microns $y0] [join $crossing { and }] [microns $clear] $side]
            if {[dict exists $roles $inst]} { append text ", " [dict get $roles $inst] }
            pass $text
        }
    }
    pass "[llength $all] SRAM macros judged, of [join [lsort -unique [lmap inst $all { [$inst getMaster] getName }]] {, }]"

} else {
    # Orientation by arrangement. The band keeps the correlation store in the
    # west column with the capture pair; south and north put it on the
    # couplers' edge.
    switch $arrangement {
        band    { set expected {u_cap0 MY u_cap1 MY u_corr MY u_cpl0 R180 u_cpl1 MX u_ws R180} }
        south   { set expected {u_cap0 MY u_cap1 MY u_corr MX u_cpl0 R180 u_cpl1 MX u_ws R180} }
        north   { set expected {u_cap0 MY u_cap1 MY u_corr R0 u_cpl0 MY u_cpl1 R0 u_ws MY} }
        default { set expected {}; fault "no macro rules for the arrangement $arrangement" }
    }

    dict for {wrapper orient} $expected {
        if {![dict exists $macros $wrapper]} { fault "no SRAM in $wrapper"; continue }
        set inst [lindex [dict get $macros $wrapper] 0]
        if {[$inst getOrient] ne $orient} {
            fault "$wrapper is [$inst getOrient], not $orient"
        } else {
            pass "$wrapper $orient"
        }
        set box [box_of [$inst getBBox]]
        if {[overlaps $box $keepout]} { fault "$wrapper lies in the keep-out" }
        if {([lindex $box 0] - $core_x0) % $site_width || ([lindex $box 1] - $core_y0) % $row_height} {
            fault "$wrapper is off the placement grid"
        }
    }

    set column_x  [expr {$core_x0 + [dbu 5.0]}]
    set in_column {u_cap0 u_cap1}
    if {$arrangement eq "band"} { lappend in_column u_corr }
    foreach wrapper $in_column {
        set box [macro_box $wrapper]
        if {$box ne "" && abs([lindex $box 0] - $column_x) > $site_width} { fault "$wrapper is not 5 um from the west edge" }
    }
    if {[llength [macro_box u_cap0]] && [llength [macro_box u_cap1]] && [lindex [macro_box u_cap0] 1] < [lindex [macro_box u_cap1] 1]} {
        fault "u_cap0 is not north of u_cap1"
    }

    # A macro on an edge stands on the outermost row that holds it whole, or
    # up to seven rows further in, where the macro script found its pins on
    # M4 tracks. The band's couplers stand on the core's south row itself.
    set edge      [expr {$arrangement eq "north" ? "north" : "south"}]
    set edge_rows [expr {$arrangement eq "band" ? 0 : 7}]

    proc on_edge {wrapper} {
        global edge edge_rows row_height core_y0 core_y1
        set box [macro_box $wrapper]
        if {![llength $box]} { return 1 }
        set gap [expr {$edge eq "south" ? [lindex $box 1] - $core_y0 : $core_y1 - [lindex $box 3]}]
        expr {$gap >= 0 && $gap < ($edge_rows + 1) * $row_height}
    }

    set west [macro_box u_cpl0]
    set east [macro_box u_cpl1]
    if {[llength $west] && [llength $east]} {
        set channel [microns [expr {[lindex $east 0] - [lindex $west 2]}]]
        if {abs($channel - 12.0) > 0.06} { fault [format "coupler channel is %.3f um, not 12" $channel] } else { pass "coupler channel 12 um" }
    }
    foreach wrapper {u_cpl0 u_cpl1} {
        if {![on_edge $wrapper]} { fault "coupler store $wrapper is off the $edge edge" }
    }

    set store     [macro_box u_corr]
    set workspace [macro_box u_ws]
    if {$arrangement in {south north} && [llength $store] && [llength $west]} {
        if {![on_edge u_corr] || [lindex $store 2] > [lindex $west 0]} {
            fault "u_corr is not on the $edge edge west of u_cpl0"
        }
    }
    if {[llength $workspace] && [llength $east]} {
        set east_of_pair [expr {[lindex $workspace 0] >= [lindex $east 2]}]
        set clear        [expr {[lindex $workspace 2] <= $keep_west}]
        switch $arrangement {
            band {
                if {!$east_of_pair || !$clear} { fault "u_ws is not between the coupler pair and the keep-out" }
            }
            south {
                if {![on_edge u_ws] || !$east_of_pair || !$clear} {
                    fault "u_ws is not on the south edge between the coupler pair and the keep-out"
                }
            }
            north {
                if {![on_edge u_ws] || !$east_of_pair} { fault "u_ws is not on the north edge east of u_cpl1" }
            }
        }
    }
}

# ======================================================================
# Pins
# ======================================================================

proc edge_of {box} {
    global die_x0 die_y0 die_x1 die_y1
    lassign $box x0 y0 x1 y1
    if {$x0 == $die_x0} { return west }
    if {$x1 == $die_x1} { return east }
    if {$y0 == $die_y0} { return south }
    if {$y1 == $die_y1} { return north }
    return inside
}

set capture_south [expr {[llength [macro_box u_cap1]] ? [lindex [macro_box u_cap1] 1] : $die_y1}]
set capture_north [expr {[llength [macro_box u_cap0]] ? [lindex [macro_box u_cap0] 3] : $die_y0}]

# In the rows arrangement the capture pair is one macro high, and the
# stream keeps the full size's pins over two macro heights under the
# pair's top, as the pin script spreads them.
if {$arrangement eq "rows" && [llength [macro_box u_cap0]]} {
    lassign [macro_box u_cap0] - bottom - top
    set capture_south [expr {$top - 2 * ($top - $bottom) - [dbu 2.0]}]
}
set misplaced {}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {VDD VSS}} continue
    set bpins [$bterm getBPins]
    if {![llength $bpins]} { lappend misplaced "$name unplaced"; continue }
    set box   [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set shape [box_of $box]
    set edge  [edge_of $shape]
    set x [expr {([lindex $shape 0] + [lindex $shape 2]) / 2}]
    set y [expr {([lindex $shape 1] + [lindex $shape 3]) / 2}]

    switch -glob $name {
        s_axis_*   { set want west;  set ok [expr {$y >= $capture_south && $y <= $capture_north}] }
        m_axis_*   { set want east;  set ok [expr {$y >= $keep_north}] }
        sts_*      -
        rst_n      { set want north; set ok 1 }
        clk        { set want north; set ok [expr {abs($x - ($die_x0 + $die_x1) / 2) <= [dbu 0.5]}] }
        scan_*     { set want south; set ok [expr {$x < $keep_west}] }
        default    { set want none;  set ok 0 }
    }
    set layers [expr {$want in {west east} ? {M4 M6} : {M5 M7}}]
    if {$edge ne $want || !$ok || $layer ni $layers} {
        lappend misplaced "$name ($edge, $layer)"
    }
}
if {[llength $misplaced]} {
    fault "[llength $misplaced] pins off their edge, span or layer, such as [lrange $misplaced 0 3]"
} else {
    pass "every pin on its edge and layers"
}

# ======================================================================
# Scan chains
# ======================================================================

# A buffer or inverter passes the chain on: one signal input, one output.
proc passes_on {inst} {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]] || [$master isBlock]} { return 0 }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        switch [$mterm getIoType] { INPUT { incr inputs } OUTPUT { incr outputs } }
    }
    expr {$inputs == 1 && $outputs == 1}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# From a net, through buffers, to the next scan input or the scan output
# port; returns {flop} or {port NAME} or {} when the chain breaks.
proc next_link {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[passes_on $inst]} {
                lappend nets [output_net $inst]
            }
        }
    }
    return $found
}

proc samples_reset {inst} {
    set net [[$inst findITerm D] getNet]
    foreach step {0 1} {
        if {$net eq "NULL"} { return 0 }
        foreach bterm [$net getBTerms] { if {[$bterm getName] eq "rst_n"} { return 1 } }
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "NULL" || ![passes_on $driver]} { return 0 }
        foreach iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set net [$iterm getNet] } }
    }
    return 0
}

# Every flop is a scan flop, the reset synchronizer's included.
set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr scan_flops }
    if {[string match DFF* $master]} { lappend plain [$inst getName] }
}
if {[llength $plain]} { fault "[llength $plain] flops without scan, such as [join [lrange $plain 0 2] {, }]" }

set lengths {}
set chained 0
set chain 0
while {[set bterm [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set links [next_link [$bterm getNet]]
    set length 0
    set last ""
    while {1} {
        if {[llength $links] != 1} { fault "chain $chain breaks or forks after $length flops"; break }
        lassign [lindex $links 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$chain\]"} { fault "chain $chain ends at $item" }
            break
        }
        incr length
        if {$length > $scan_flops} { fault "chain $chain loops"; break }
        set last $item
        set links [next_link [output_net $item]]
    }
    if {$last ne "" && [samples_reset $last]} { fault "chain $chain ends on a synchronizer's first stage" }
    lappend lengths $length
    incr chained $length
    incr chain
}

if {$chain != 8} { fault "$chain scan chains, not 8" }
if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1} { fault "chains differ by $spread flops: $lengths" } else { pass "$chain chains of $lengths flops" }
}
if {$chained != $scan_flops} { fault "$chained of $scan_flops scan flops are chained" }

# scan_en reaches every scan flop and clock gate through a buffer tree.
set scan_en [[$block findBTerm scan_en] getNet]
set loads 0
foreach iterm [$scan_en getITerms] { if {[$iterm isInputSignal]} { incr loads } }
if {$loads > 64} { fault "scan_en drives $loads pins unbuffered" } else { pass "scan_en buffered ($loads loads at the port)" }

# ======================================================================
# Sliced registers
# ======================================================================

set channel [open $::env(CHECK_SLICES) r]
set moved {}
set count 0
foreach line [split [read $channel] "\n"] {
    set fields [split [string trim $line]]
    if {[llength $fields] != 4} continue
    lassign $fields name x y orient
    incr count
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { lappend moved "$name missing"; continue }
    lassign [$inst getLocation] at_x at_y
    if {$at_x != [dbu $x] || $at_y != [dbu $y] || [$inst getOrient] ne $orient} {
        lappend moved "$name at [microns $at_x] [microns $at_y]"
    }
}
close $channel
if {!$count} { fault "no sliced registers recorded" }
if {[llength $moved]} {
    fault "[llength $moved] of $count sliced registers off their sites, such as [lrange $moved 0 2]"
} else {
    pass "$count sliced registers on their sites"
}

# ======================================================================
# Spare islands
# ======================================================================

# Every spare cell on the site that the island script gave it, and no
# spare cell without one. Registers are measured to the nearest island
# centre, which the plan keeps within about 20 um.
set centres {}
set recorded {}
set moved {}
set channel [open $::env(CHECK_SPARES) r]
foreach line [split [read $channel] "\n"] {
    set fields [split [string trim $line]]
    if {[lindex $fields 0] eq "island" && [llength $fields] == 6} {
        lappend centres [list [dbu [lindex $fields 4]] [dbu [lindex $fields 5]]]
        continue
    }
    if {[llength $fields] == 0} continue
    if {[llength $fields] != 4} { error "unreadable line in $::env(CHECK_SPARES): $line" }
    lassign $fields name x y orient
    dict set recorded $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { lappend moved "$name missing"; continue }
    lassign [$inst getLocation] at_x at_y
    if {$at_x != [dbu $x] || $at_y != [dbu $y] || [$inst getOrient] ne $orient} {
        lappend moved "$name at [microns $at_x] [microns $at_y]"
    }
}
close $channel

set unrecorded {}
foreach inst [$block getInsts] {
    if {[string first u_spare [$inst getName]] == 0 && ![dict exists $recorded [$inst getName]]} {
        lappend unrecorded [$inst getName]
    }
}

if {![llength $centres] || ![dict size $recorded]} {
    fault "no spare islands recorded"
} elseif {[llength $moved]} {
    fault "[llength $moved] of [dict size $recorded] spare cells off their sites, such as [lrange $moved 0 2]"
} else {
    pass "[dict size $recorded] spare cells of [llength $centres] islands on their sites"
}
if {[llength $unrecorded]} {
    fault "[llength $unrecorded] spare cells without a scripted site, such as [lrange $unrecorded 0 2]"
}

set reach [expr {double($::env(CHECK_SPARE_REACH))}]
set farthest 0
set farthest_name ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [string first u_spare [$inst getName]] == 0} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest inf
    foreach centre $centres {
        set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_name [$inst getName]
    }
}
set text [format "farthest register from a spare island %.1f um (%s)" [microns $farthest] $farthest_name]
if {[microns $farthest] > $reach} { fault "$text, over $reach um" } else { pass $text }

# ======================================================================
# Verdict
# ======================================================================

if {$faults} {
    puts "check_floorplan: $faults faults"
    exit 1
}
puts "check_floorplan: passed"
