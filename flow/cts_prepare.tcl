# ----------------------------------------------------------------------
# cts_prepare.tcl    Clock wires and SRAM clock pins before the tree
# ----------------------------------------------------------------------

# Clock wires are routed on M4 to M7, and M5 stands for them far better
# than the platform's estimate.
set_wire_rc -clock -layer M5

# ======================================================================
# SRAM clock pins off the clock
# ======================================================================

# The tree builder would give the SRAMs a tree of their own, which comes
# out earlier than the registers' tree. Their clock pins are taken off
# here and put on the register tree once it is built.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] eq "NULL"} continue
    $pin disconnect
    puts "SRAM clock off the tree: [$inst getName]"
}
