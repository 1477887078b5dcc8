# ----------------------------------------------------------------------
# ccal_func.sdc    Functional-mode constraints of ccal
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ======================================================================
# Clock
# ======================================================================

# Grade 1 (1,228.8 MHz) unless CCAL_PERIOD gives another period in ps,
# such as grade 2's 739.82 (1,351.68 MHz).
set period 813.8
if {[info exists ::env(CCAL_PERIOD)]} {
    set period $::env(CCAL_PERIOD)
}

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan enable held off
# The layout flow exports CCAL_SCAN_EN_FREE so that scan_en stays free
# there and the shift paths get hold repair as well.
if {![info exists ::env(CCAL_SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# ======================================================================
# Loads and drivers
# ======================================================================

set_load 4.0  [all_outputs]
set_load 10.0 [get_ports {sts_busy sts_group[*] sts_error[*] sts_irq}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# ======================================================================
# Derates
# ======================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the margin.
# The kit names every SRAM master fakeram, so the query takes the
# macros of each outline.
set sram_cells [get_lib_cells {*/fakeram*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ======================================================================
# Capture and configuration stream (west edge)
# ======================================================================

set outside [at_mean_arrival clk]

set s_axis_in  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set s_axis_out [get_ports s_axis_tready]

set_input_delay  {*}$outside -max 285 $s_axis_in
set_input_delay  {*}$outside -min 0   $s_axis_in
set_output_delay {*}$outside -max 285 $s_axis_out
set_output_delay {*}$outside -min 0   $s_axis_out

# ======================================================================
# Result stream (east edge)
# ======================================================================

set m_axis_in  [get_ports m_axis_tready]
set m_axis_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

set_input_delay  {*}$outside -max 325 $m_axis_in
set_input_delay  {*}$outside -min 0   $m_axis_in
set_output_delay {*}$outside -max 325 $m_axis_out
set_output_delay {*}$outside -min 0   $m_axis_out

# ======================================================================
# Status and interrupt (north edge)
# ======================================================================

set sts_in  [get_ports sts_irq_clear]
set sts_out [get_ports {sts_busy sts_group[*] sts_error[*] sts_irq}]

set_input_delay  {*}$outside -max 450 $sts_in
set_input_delay  {*}$outside -min 0   $sts_in
set_output_delay {*}$outside -max 450 $sts_out
set_output_delay {*}$outside -min 0   $sts_out

# ======================================================================
# Scan ports
# ======================================================================

set scan_in  [get_ports {scan_en scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]

set_input_delay  {*}$outside -max 450 $scan_in
set_input_delay  {*}$outside -min 0   $scan_in
set_output_delay {*}$outside -max 450 $scan_out
set_output_delay {*}$outside -min 0   $scan_out

# scan_en is constant in both modes and only changes between them, with
# many shift cycles to settle. Where the layout flow leaves it free, its
# own setup paths through the enable tree are therefore not timed.
if {[info exists ::env(CCAL_SCAN_EN_FREE)]} {
    set_false_path -setup -from [get_ports scan_en]
}

# ======================================================================
# Reset
# ======================================================================

# rst_n is asynchronous to clk and drives only the D input of the reset
# synchronizer's first flop, so no path from it reaches an output. It
# takes the budget of the other ports, and the bound of one period from
# the pin keeps its wire and buffers short enough for both its fall and
# its rise to be taken within the cycle counts of the specification.
set_input_delay {*}$outside -max 450 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]

# The synchronizer's first two stages resolve a change of rst_n at any
# time, so there is no hold requirement on it.
set_false_path -hold -from [get_ports rst_n]
