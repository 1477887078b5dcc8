# ----------------------------------------------------------------------
# repair.tcl    Setup repair at placement
# ----------------------------------------------------------------------

# Setup only: hold waits for the clock tree, whose latencies it needs.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
