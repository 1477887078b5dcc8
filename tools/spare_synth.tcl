# ----------------------------------------------------------------------
# spare_synth.tcl    gatesyn script of a cut cone on spare gates
# ----------------------------------------------------------------------

lassign $argv source netlist
file mkdir [file dirname $netlist]

set_thread_count 1

# ======================================================================
# Libraries
# ======================================================================

# Only the masters of the layout's spare gates may be used. The mapper
# needs a buffer among them, so the repair buffer stays in the list.
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use *
unset_dont_use $::env(SPARE_CELLS)

# Ports join the cone's nets directly, so that no buffer stands for one.
set_port_buffer -none
set_layout_estimate -no_port_buffers

# ======================================================================
# Synthesis
# ======================================================================

read_rtl -top eco_cone $source

# Without a clock the cone is built for area, which keeps the count of
# spares low. Inputs that a kept port path drives arrive late: a virtual
# clock then times the cone, so that they pass few gates (built for area,
# a status cone strung five spare gates between sts_irq_clear and the
# flags, -83.8 ps at grade 2).
set late [string trim [expr {[info exists ::env(SPARE_LATE)] ? $::env(SPARE_LATE) : ""}]]
if {$late ne ""} {
    create_clock -name cone -period 100
    set_input_delay 0 -clock cone [all_inputs]
    set_input_delay 60 -clock cone [get_ports $late]
    set_output_delay 0 -clock cone [all_outputs]
}
synthesize

report_cell_usage
write_netlist -noattr $netlist
