# ----------------------------------------------------------------------
# repair.tcl    Setup repair at placement
# ----------------------------------------------------------------------

# Port buffers stay where CCAL_KEEP_PORT_BUFFERS is set: on the narrow
# outline this repair took four input buffers out, and the stream's
# ports then met logic directly. A port net marked do-not-touch keeps
# its buffer through every later repair.
if {[info exists ::env(CCAL_KEEP_PORT_BUFFERS)] && $::env(CCAL_KEEP_PORT_BUFFERS)} {
    set kept 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
        $net setDoNotTouch 1
        incr kept
    }
    puts "Port nets kept with their buffers: $kept"
}

# Setup only: hold waits for the clock tree, whose latencies it needs.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
