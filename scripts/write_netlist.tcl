# ----------------------------------------------------------------------
# write_netlist.tcl    Placed database to a Verilog netlist
# ----------------------------------------------------------------------

read_db $::env(DESIGN_DB)
write_verilog $::env(NETLIST_OUT)
