# ----------------------------------------------------------------------
# ccal_shift.sdc    Scan-shift constraints of ccal
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ======================================================================
# Clock
# ======================================================================

set period 10000.0

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan enable held on
# Shift mode holds scan_en high, so every flop takes its scan input and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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
# Scan chains (south edge)
# ======================================================================

set outside [at_mean_arrival clk]

set scan_in  [get_ports {scan_en scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]

set_input_delay  {*}$outside -max 3000 $scan_in
set_input_delay  {*}$outside -min 0    $scan_in
set_output_delay {*}$outside -max 3000 $scan_out
set_output_delay {*}$outside -min 0    $scan_out

# ======================================================================
# Streams and status
# ======================================================================

set other_in  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready sts_irq_clear}]
set other_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast sts_busy sts_group[*] sts_error[*] sts_irq}]

set_input_delay  {*}$outside -max 450 $other_in
set_input_delay  {*}$outside -min 0   $other_in
set_output_delay {*}$outside -max 450 $other_out
set_output_delay {*}$outside -min 0   $other_out

# ======================================================================
# Reset
# ======================================================================

# One functional period of the grade that the chip runs, as in ccal_func.sdc
set functional_period 813.8
if {[info exists ::env(CCAL_PERIOD)]} {
    set functional_period $::env(CCAL_PERIOD)
}

# rst_n is asynchronous to clk and drives only the D input of the reset
# synchronizer's first flop, which takes its scan input in this mode. It
# takes the budget of the other ports. Its wire is the same as in
# functional mode, so it keeps the bound of one functional period.
set_input_delay {*}$outside -max 450 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]
set_max_delay $functional_period -ignore_clock_latency -from [get_ports rst_n]

# The synchronizer's first two stages resolve a change of rst_n at any
# time, so there is no hold requirement on it.
set_false_path -hold -from [get_ports rst_n]
