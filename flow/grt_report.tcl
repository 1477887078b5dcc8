# ----------------------------------------------------------------------
# grt_report.tcl    Cone margin off before the constraints are written
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] cones.tcl]
cone_margin_remove
puts [format "Control and status cones: setup %.1f ps" [cone_worst]]
