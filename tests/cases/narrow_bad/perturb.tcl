# ----------------------------------------------------------------------
# perturb.tcl    Narrow placed layout with one macro fault
# ----------------------------------------------------------------------

# Run by the router's shell with PLATFORM_DIR, PERTURB_SRAMS (the
# outline's macro masters), PERTURB_DEF, PERTURB_OUT and PERTURB_FAULT:
#   shifted   u_cpl0 slice 1 moved 74 sites (3.996 um) east, off its VSS strap
#   turned    u_cpl1 slice 2 in R0, where MX is expected
#   removed   u_cpl1 slice 3 taken out, leaving 14 macros
#   none      the layout as read

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach sram $::env(PERTURB_SRAMS) { read_lef $platform/lef/$sram.lef }
read_def $::env(PERTURB_DEF)

set block [ord::get_db_block]

proc slice {wrapper index} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]u_macro_${index}\$" [string map {\\ {}} [$inst getName]]]} {
            return $inst
        }
    }
    error "no slice $index in $wrapper"
}

switch $::env(PERTURB_FAULT) {
    shifted {
        set inst [slice u_cpl0 1]
        set site [[[lindex [$block getRows] 0] getSite] getWidth]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 74 * $site}] $y
        $inst setPlacementStatus FIRM
    }
    turned {
        set inst [slice u_cpl1 2]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
    removed {
        odb::dbInst_destroy [slice u_cpl1 3]
    }
    none {}
    default { error "no fault $::env(PERTURB_FAULT)" }
}

write_def $::env(PERTURB_OUT)
