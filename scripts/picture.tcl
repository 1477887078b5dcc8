# ----------------------------------------------------------------------
# picture.tcl    Layout picture of a DEF
# ----------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach sram {fakeram_256x64 fakeram_256x128 fakeram7_128x64} { read_lef $platform/lef/$sram.lef }
read_def $::env(PICTURE_DEF)

# The supply straps and the M9 pins on them cover the cells in a picture
# without display controls, so this session drops them before drawing.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    }
}

# Microns a pixel
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]

# The picture spans the die exactly, so that a place in microns maps to a
# pixel.
set block [ord::get_db_block]
set scale [expr {double([$block getDefUnits])}]
set die   [$block getDieArea]
set area  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / $scale}}]

# Cells named in PICTURE_MARK, one a line, are gathered into groups, and
# each group's box, 4 um outside its cells, is written to PICTURE_BOXES
# in pixels, for a frame drawn on the picture.
proc group_boxes {boxes gap} {
    set groups {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set kept {}
        foreach group $groups {
            lassign $group g0 h0 g1 h1
            if {$x0 - $gap < $g1 && $g0 < $x1 + $gap && $y0 - $gap < $h1 && $h0 < $y1 + $gap} {
                set x0 [expr {min($x0, $g0)}]
                set y0 [expr {min($y0, $h0)}]
                set x1 [expr {max($x1, $g1)}]
                set y1 [expr {max($y1, $h1)}]
            } else {
                lappend kept $group
            }
        }
        set groups [lappend kept [list $x0 $y0 $x1 $y1]]
    }
    return $groups
}

if {[info exists ::env(PICTURE_MARK)]} {
    set boxes {}
    set channel [open $::env(PICTURE_MARK) r]
    foreach name [split [string trim [read $channel]] "\n"] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "picture: no instance $name" }
        set box [$inst getBBox]
        lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $scale}}]
    }
    close $channel
    lassign $area left bottom right top
    set groups [group_boxes $boxes 10]
    set channel [open $::env(PICTURE_BOXES) w]
    foreach group $groups {
        lassign $group x0 y0 x1 y1
        puts $channel [format "%d,%d %d,%d" \
            [expr {round(($x0 - 4 - $left) / $resolution)}] [expr {round(($top - $y1 - 4) / $resolution)}] \
            [expr {round(($x1 + 4 - $left) / $resolution)}] [expr {round(($top - $y0 + 4) / $resolution)}]]
    }
    close $channel
    puts "picture: [llength $boxes] cells marked in [llength $groups] groups"
}

save_image -area $area -resolution $resolution $::env(PICTURE_IMAGE)
