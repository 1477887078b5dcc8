# ----------------------------------------------------------------------
# picture.tcl    Layout picture of a DEF
# ----------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach sram $::env(CCAL_SRAM_MACROS) { read_lef $platform/lef/$sram.lef }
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

save_image -area $area -resolution $resolution $::env(PICTURE_IMAGE)
