# ----------------------------------------------------------------------
# grt_cones.tcl    Cone margin on for the global-route repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] cones.tcl]
cone_margin_add
