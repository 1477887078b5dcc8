# ----------------------------------------------------------------------
# synth.tcl    gatesyn script of the ccal block
# ----------------------------------------------------------------------

lassign $argv netlist reports
file mkdir [file dirname $netlist] $reports

set_thread_count $::env(NUM_CORES)

# ======================================================================
# Libraries
# ======================================================================

# SS corner, LVT and SLVT cells, SRAM views last: the first file sets the
# units (ps, fF).
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SYNTH_LIBS)

set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# Keep the leakier SLVT twins for paths that need them.
set_layout_estimate -figures {leak_price 0.08 aim 0.9}

# ======================================================================
# Design rules
# ======================================================================

# Registers pair by name with the RTL, and none is joined or inverted,
# so the equivalence and reset checks can follow every flop.
set_design_rules -same_polarity -keep_tap_names
set_register_policy keep
set_keep_registers

# ======================================================================
# Sources
# ======================================================================

# File list: one path a line, relative to the working folder or to the
# list's own. The simulation models of the SRAMs are left out, because
# their Liberty views stand for them.
proc read_file_list {list} {
    set folder [file dirname [file normalize $list]]
    set files {}
    set channel [open $list r]
    foreach line [split [read $channel] "\n"] {
        set line [string trim [regsub {(//|#).*$} $line {}]]
        if {$line eq ""} continue
        set path [file normalize $line]
        if {![file exists $path]} { set path [file normalize [file join $folder $line]] }
        if {[string match */models/* $path]} continue
        lappend files $path
    }
    close $channel
    return $files
}

read_rtl -top $::env(DESIGN_NAME) -ignore_assertions {*}[read_file_list $::env(SYNTH_FILE_LIST)]
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Spare cells load nothing and would be swept.
set_dont_touch [get_cells u_spare*]

# ======================================================================
# Synthesis
# ======================================================================

synthesize -effort $::env(SYNTH_EFFORT)

report_results                  > $reports/synth_results.txt
report_cell_usage               > $reports/synth_cells.txt
report_checks -path_count 20    > $reports/synth_paths.txt
report_estimate                 > $reports/synth_estimate.txt
report_self_check               > $reports/synth_self_check.txt

write_netlist $netlist
