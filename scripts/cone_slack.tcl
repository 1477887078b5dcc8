# ----------------------------------------------------------------------
# cone_slack.tcl    Setup slack of the control and status cones
# ----------------------------------------------------------------------

foreach file $::env(CONE_LIBS) { read_liberty $file }
read_db $::env(CONE_DB)
if {![file readable $::env(CONE_SPEF)]} { error "parasitics $::env(CONE_SPEF) are missing" }
read_spef $::env(CONE_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CONE_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] .. flow cones.tcl]

# Worst path of each cone end, the worst of all, then the figure that
# the target reads
set worst ""
set ends {}
foreach path_end [cone_paths ""] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    lappend ends [list $start $end [get_property $path_end slack]]
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} { set worst $path_end }
}
foreach entry [lsort -unique -index 1 [lsort -real -decreasing -index 2 $ends]] {
    puts [format "path %s %s %.1f" {*}$entry]
}
if {$worst eq ""} { error "no timed path in the control and status cones" }
puts [format "worst path %s to %s" [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
puts [format "cones: setup %.1f ps at %s ps" [get_property $worst slack] $::env(CCAL_PERIOD)]
