# ----------------------------------------------------------------------
# write_views.tcl    Timing view of one corner and LEF abstract
# ----------------------------------------------------------------------

set corner  $::env(VIEW_CORNER)
set name    $::env(VIEW_NAME)
set folder  $::env(VIEWS_DIR)
set results $::env(RESULTS_DIR)

file mkdir $folder

# ======================================================================
# Design at one corner
# ======================================================================

# One corner a session: with both loaded, the fast view would take the
# slow corner's clock-to-output times.
foreach file $::env([string toupper $corner]_LIB_FILES) { read_liberty $file }
read_db $results/6_final.odb
read_spef $results/6_final.spef

# ======================================================================
# Constraints without driving cells
# ======================================================================

# A driving cell on the clock port would be counted into every arc of
# the view, so the constraints are read without set_driving_cell.
set channel [open $::env(VIEW_SDC) r]
set lines   [split [read $channel] "\n"]
close $channel

set sdc [file join $results views_$name.sdc]
set channel [open $sdc w]
foreach line $lines {
    if {![regexp {^\s*set_driving_cell\M} $line]} { puts $channel $line }
}
close $channel

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The view carries the tree's own latency and no source latency.
set_clock_latency -source 0 [all_clocks]

# ======================================================================
# Views
# ======================================================================

write_timing_model -library_name ccal_$name $folder/ccal_$name.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/ccal.lef
}
