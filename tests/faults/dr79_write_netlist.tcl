# ----------------------------------------------------------------------
# dr79_write_netlist.tcl    Edited layout database to its logic netlist
# ----------------------------------------------------------------------

read_db $::env(DESIGN_DB)

# Masters with supply pins alone: fill, decaps and taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
        }
        if {!$signal} { lappend physical [$master getName] }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
