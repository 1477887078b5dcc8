# ----------------------------------------------------------------------
# check_lef.tcl    LEF abstract against outline, pin plan and keep-out
# ----------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set faults   0

proc fault {rule text} {
    global faults
    incr faults
    puts "FAIL  $rule $text"
}

proc pass {text} {
    puts "ok    $text"
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc box_of {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}
}

# Area of the union of rectangles within a window, over the grid of
# their own edges
proc covered {rects window} {
    lassign $window wx0 wy0 wx1 wy1
    set clipped {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        set x0 [expr {max($x0, $wx0)}]
        set y0 [expr {max($y0, $wy0)}]
        set x1 [expr {min($x1, $wx1)}]
        set y1 [expr {min($y1, $wy1)}]
        if {$x0 < $x1 && $y0 < $y1} { lappend clipped [list $x0 $y0 $x1 $y1] }
    }
    set xs [lsort -real -unique [concat {*}[lmap rect $clipped {list [lindex $rect 0] [lindex $rect 2]}]]]
    set ys [lsort -real -unique [concat {*}[lmap rect $clipped {list [lindex $rect 1] [lindex $rect 3]}]]]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
            foreach rect $clipped {
                lassign $rect x0 y0 x1 y1
                if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
                    set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
                    break
                }
            }
        }
    }
    return $area
}

# ======================================================================
# Settings
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]

if {[catch {read_settings [list $::env(CHECK_OUTLINE) $::env(CHECK_CONFIG)] {DIE_AREA 4 CORE_AREA 4 CCAL_KEEPOUT_ROWS 1}} settings]} {
    foreach line [split $settings "\n"] { fault settings $line }
    puts "LEF FAIL: $faults faults in the settings"
    exit 1
}
set keepout_rows [dict get $settings CCAL_KEEPOUT_ROWS]
if {![string is integer -strict $keepout_rows] || $keepout_rows <= 0} {
    fault settings "CCAL_KEEPOUT_ROWS is $keepout_rows, not a count of rows"
    puts "LEF FAIL: $faults faults in the settings"
    exit 1
}
lassign [dict get $settings DIE_AREA]  die_x0 die_y0 die_x1 die_y1
lassign [dict get $settings CORE_AREA] core_x0 core_y0 core_x1 core_y1

# Keep-out: CCAL_KEEPOUT_ROWS whole rows square, on whole sites, from the
# core's southeast corner out to the die edges.
set row_height 0.27
set site_width 0.054
set side       [expr {$keepout_rows * $row_height}]
set keep_west  [expr {$core_x0 + floor(($core_x1 - $side - $core_x0) / $site_width + 1e-6) * $site_width}]
set keep_north [expr {$core_y0 + $side}]
set keepout    [list $keep_west $die_y0 $die_x1 $keep_north]

# ======================================================================
# Abstract
# ======================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(CHECK_LEF)

set tech   [ord::get_db_tech]
set master [[ord::get_db] findMaster ccal]
if {$master eq "NULL"} { error "$::env(CHECK_LEF) holds no macro ccal" }
set lowest [[$tech findLayer M8] getNumber]

# ======================================================================
# Outline
# ======================================================================

set width  [microns [$master getWidth]]
set height [microns [$master getHeight]]
set die_width  [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    fault outline "is $width x $height um, not the die's $die_width x $die_height um"
} else {
    pass "outline $width x $height um"
}
if {[$master getType] ne "BLOCK"} { fault outline "class is [$master getType], not BLOCK" }

# ======================================================================
# Signal pins
# ======================================================================

# Ports by edge and layers, and the span along the edge (um) that they
# must keep to
set centre [expr {($die_x0 + $die_x1) / 2}]
set plan {
    s_axis_tdata   input   64  west   {M4 M6}  {}
    s_axis_tvalid  input   1   west   {M4 M6}  {}
    s_axis_tlast   input   1   west   {M4 M6}  {}
    s_axis_tready  output  1   west   {M4 M6}  {}
    m_axis_tdata   output  64  east   {M4 M6}  north_of_keepout
    m_axis_tvalid  output  1   east   {M4 M6}  north_of_keepout
    m_axis_tlast   output  1   east   {M4 M6}  north_of_keepout
    m_axis_tready  input   1   east   {M4 M6}  north_of_keepout
    clk            input   1   north  {M5 M7}  centre
    rst_n          input   1   north  {M5 M7}  {}
    sts_busy       output  1   north  {M5 M7}  {}
    sts_group      output  4   north  {M5 M7}  {}
    sts_error      output  4   north  {M5 M7}  {}
    sts_irq        output  1   north  {M5 M7}  {}
    sts_irq_clear  input   1   north  {M5 M7}  {}
    scan_en        input   1   south  {M5 M7}  west_of_keepout
    scan_in        input   8   south  {M5 M7}  west_of_keepout
    scan_out       output  8   south  {M5 M7}  west_of_keepout
}

set expected {}
foreach {base direction count edge layers span} $plan {
    if {$count == 1} {
        dict set expected $base [list $direction $edge $layers $span]
    } else {
        for {set bit 0} {$bit < $count} {incr bit} {
            dict set expected "$base\[$bit\]" [list $direction $edge $layers $span]
        }
    }
}

set terms {}
foreach mterm [$master getMTerms] { dict set terms [$mterm getName] $mterm }

foreach name [dict keys $terms] {
    set type [[dict get $terms $name] getSigType]
    if {$type eq "SIGNAL" && ![dict exists $expected $name]} { fault edge "pin $name is not in the pin plan" }
}

set placed 0
dict for {name entry} $expected {
    lassign $entry direction edge layers span
    if {![dict exists $terms $name]} {
        fault edge "pin $name is missing"
        continue
    }
    set mterm [dict get $terms $name]
    if {[string tolower [$mterm getIoType]] ne $direction} {
        fault edge "pin $name is [$mterm getIoType], not $direction"
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            set layer [[$box getTechLayer] getName]
            lassign [box_of $box] x0 y0 x1 y1
            if {$layer ni $layers} { fault layer "pin $name is on $layer, not on [join $layers { or }]" }
            switch $edge {
                west  { set touches [expr {abs($x0 - 0.0) < 0.001}] }
                east  { set touches [expr {abs($x1 - $width) < 0.001}] }
                south { set touches [expr {abs($y0 - 0.0) < 0.001}] }
                north { set touches [expr {abs($y1 - $height) < 0.001}] }
            }
            if {!$touches} { fault edge "pin $name at ($x0, $y0) is not on the $edge edge" }
            switch $span {
                north_of_keepout {
                    if {$y0 < $keep_north} { fault edge "pin $name at y $y0 is not north of the keep-out ($keep_north)" }
                }
                west_of_keepout {
                    if {$x1 > $keep_west} { fault edge "pin $name at x $x1 is not west of the keep-out ($keep_west)" }
                }
                centre {
                    if {abs(($x0 + $x1) / 2 - $centre) > 2.0} { fault edge "pin $name at x $x0 is not at the centre ($centre)" }
                }
            }
        }
    }
    if {!$shapes} { fault edge "pin $name has no shape" } else { incr placed }
}
pass "$placed of [dict size $expected] signal pins of the pin plan have shapes"

# ======================================================================
# Supply pins
# ======================================================================

# VDD and VSS each as straps on M9 across the core, 1.6 um wide, one
# every 10.8 um
foreach {net type} {VDD POWER VSS GROUND} {
    if {![dict exists $terms $net]} {
        fault supply "pin $net is missing"
        continue
    }
    set mterm [dict get $terms $net]
    if {[$mterm getSigType] ne $type} { fault supply "pin $net is [$mterm getSigType], not $type" }
    set straps {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            lassign [box_of $box] x0 y0 x1 y1
            if {$layer ne "M9"} { fault supply "pin $net has a shape on $layer" ; continue }
            if {abs($x1 - $x0 - 1.6) < 0.001 && $y0 <= $core_y0 && $y1 >= $core_y1} {
                lappend straps [expr {($x0 + $x1) / 2}]
            }
        }
    }
    set straps [lsort -real $straps]
    set least [expr {int(($core_x1 - $core_x0) / 10.8)}]
    if {[llength $straps] < $least} {
        fault supply "pin $net has [llength $straps] straps across the core, fewer than $least"
        continue
    }
    set uneven 0
    for {set i 1} {$i < [llength $straps]} {incr i} {
        if {abs([lindex $straps $i] - [lindex $straps $i-1] - 10.8) > 0.001} { incr uneven }
    }
    if {$uneven} {
        fault supply "pin $net has $uneven strap gaps other than 10.8 um"
    } else {
        pass "$net [string tolower $type] pin: [llength $straps] M9 straps every 10.8 um"
    }
}

# ======================================================================
# Keep-out
# ======================================================================

# Nothing of the block below M8 may reach into the keep-out, so that the
# chip can place the monitor there and route to it.
set intruders {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getNumber] < $lowest && [overlaps [box_of $box] $keepout]} {
        lappend intruders "obstruction on [$layer getName]"
    }
}
dict for {name mterm} $terms {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {[$layer getNumber] < $lowest && [overlaps [box_of $box] $keepout]} {
                lappend intruders "pin $name on [$layer getName]"
            }
        }
    }
}
if {[llength $intruders]} {
    foreach intruder [lsort -unique $intruders] { fault keep-out "overlapped by $intruder" }
} else {
    pass [format "keep-out %.3f %.3f %.3f %.3f um free below M8" {*}$keepout]
}

# ======================================================================
# Obstructions
# ======================================================================

# The signal layers stay closed over the rest of the block, so that the
# chip routes around it.
set region    [expr {$width * $height - ($width - $keep_west) * $keep_north}]
set north     [list 0 $keep_north $width $height]
set southwest [list 0 0 $keep_west $keep_north]
set open {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set rects {}
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] eq $name} { lappend rects [box_of $box] }
    }
    set area [expr {[covered $rects $north] + [covered $rects $southwest]}]
    if {$area < $region - 0.01} {
        fault cover [format "%s obstructions cover %.1f of the %.1f um2 outside the keep-out" $name $area $region]
        lappend open $name
    }
}
if {![llength $open]} { pass [format "M1 to M7 closed over the %.1f um2 outside the keep-out" $region] }

# ======================================================================
# Verdict
# ======================================================================

if {$faults} {
    puts "LEF FAIL: $faults faults in $::env(CHECK_LEF)"
    exit 1
}
puts "LEF PASS: $::env(CHECK_LEF)"
