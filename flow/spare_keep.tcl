# ----------------------------------------------------------------------
# spare_keep.tcl    Spare cells kept through the floorplan
# ----------------------------------------------------------------------

# The floorplan step removes cells that load nothing and splits tie
# cells by load. Spare cells are marked so that both pass them over;
# the scan swap takes the mark off the spare flops again.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string first u_spare [$inst getName]] != 0} continue
    $inst setDoNotTouch 1
    incr kept
}

if {$kept == 0} { error "no spare cells in the netlist" }
puts "Spare cells kept: $kept"
