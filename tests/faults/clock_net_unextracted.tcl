# ----------------------------------------------------------------------
# clock_net_unextracted.tcl    Drops one clock net from the parasitics
# ----------------------------------------------------------------------

# deliberate test bug: the leaf clock net clknet_leaf_2_clk loses its
# section in the final layout's parasitics, so its wire goes unextracted.

set build   [lindex [concat $argv build/ccal] 0]
set variant [lindex [concat [lrange $argv 1 end] base] 0]
set results $build/flow/results/asap7/ccal/$variant
set spef    $results/6_final.spef
set net     clknet_leaf_2_clk

set input  [open $spef r]
set output [open $spef.fault w]
set index  ""
set skip   0
set dropped 0
while {[gets $input line] >= 0} {
    if {$index eq "" && [regexp {^(\*[0-9]+) (\S+)$} $line -> number name] && $name eq $net} {
        set index $number
    }
    if {$index ne "" && [regexp {^\*D_NET (\S+) } $line -> number] && $number eq $index} {
        set skip 1
        incr dropped
    }
    if {!$skip} { puts $output $line }
    if {$skip && $line eq "*END"} { set skip 0 }
}
close $input
close $output

if {$dropped != 1} {
    file delete $spef.fault
    puts stderr "deliberate test bug: $net found in $dropped sections of $spef, not one"
    exit 1
}
file rename -force $spef.fault $spef
puts "deliberate test bug planted in $spef"
