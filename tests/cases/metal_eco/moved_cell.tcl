# ----------------------------------------------------------------------
# moved_cell.tcl    One placed cell moved by three sites
# ----------------------------------------------------------------------

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

foreach inst [$block getInsts] {
    if {[spare [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 3 * $site_width}] $y
    puts "metal edit fault: [$inst getName] moved from x $x to [lindex [$inst getLocation] 0]"
    break
}
