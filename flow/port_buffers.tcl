# ----------------------------------------------------------------------
# port_buffers.tcl    Port buffers kept through placement
# ----------------------------------------------------------------------

# On the narrow outline the timing-driven global placement took four
# stream inputs' port buffers out, and those ports then met logic
# directly. The flow buffers the ports after this hook, so each port
# net is marked do-not-touch as soon as that step returns, which keeps
# its buffer through every later repair.
proc keep_port_buffers {args} {
    set kept 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
        $net setDoNotTouch 1
        incr kept
    }
    puts "Port nets kept with their buffers: $kept"
}

trace add execution buffer_ports leave keep_port_buffers
