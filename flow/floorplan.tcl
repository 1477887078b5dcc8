# ----------------------------------------------------------------------
# floorplan.tcl    Keep-out and scan flops after the floorplan
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ======================================================================
# Keep-out
# ======================================================================

# The monitor's corner takes no cells and no wiring below M8. Its rows
# are cut by the tap step, so no rail enters it either.
lassign [keepout_box] west south east north

odb::dbBlockage_create $block $west $south $east $north

foreach name {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $name] $west $south $east $north
}

puts "Keep-out [microns $west] [microns $south] [microns $east] [microns $north] um"

# ======================================================================
# Scan flops
# ======================================================================

# The flow has no scan insertion for this kit. Each DFFHQN flop becomes
# the SDFH of the same drive and threshold, which has QN only as well,
# so data keeps its polarity. SE and SI are joined when the chains are
# stitched after the first global placement. No flop has an asynchronous
# set or clear, so every flop, the reset synchronizer's included, is
# swapped. Spare flops lose the keep mark of the floorplan's first step
# here, since the tree builder refuses marked flops.
set db [ord::get_db]
set swapped 0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d+)(_ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} continue

    set scan_master [$db findMaster "SDFHx$drive$suffix"]
    if {$scan_master eq "NULL"} { error "no scan flop for [$master getName]" }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    incr swapped
}

puts "Scan flops: $swapped DFFHQN replaced by SDFH"
