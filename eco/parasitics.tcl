# ----------------------------------------------------------------------
# parasitics.tcl    Parasitics of the routed layout at each corner
# ----------------------------------------------------------------------

# Sign-off's own extraction of this layout where a run of it is named,
# so that the round repairs what sign-off saw; else the flow's rules.
# Sign-off names the corners by their libraries.
set ::spef_names {slow SS fast FF}

proc read_parasitics {folder} {
    set extracted $::env(RESULTS_DIR)/5_4_eco.spef
    foreach corner $::env(CORNERS) {
        set file [file join $folder [dict get $::spef_names $corner].spef]
        if {$folder eq "" || ![file exists $file]} {
            if {![file exists $extracted]} {
                if {![info exists ::process_corner]} {
                    define_process_corner -ext_model_index 0 X
                    set ::process_corner X
                }
                extract_parasitics -ext_model_file $::env(RCX_RULES)
                write_spef $extracted
            }
            set file $extracted
        }
        read_spef -corner $corner $file
    }
}
