# ----------------------------------------------------------------------
# ccal.limits.toml    Sign-off targets of the ccal block
# ----------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Planned size, as a ceiling: twice the estimate of about 50,000 instances
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
mode   = "func"
corner = "SS"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram_256x64  = 2.5
fakeram7_128x64 = 1.5

# Clock: 1,228.8 MHz in func, 100 MHz scan shift
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8138
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# Capture and configuration stream, west edge
[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# Result stream, east edge
[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.325]
output_ns = [0.0, 0.325]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# Status and interrupt, north edge, across the die from the controller
[[timing.port]]
name      = ["sts_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10.0

# Scan ports in shift
[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# Every other port and mode
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# Sustained throughput at LANES = 4, from the workload run
[[goal]]
figure = "bench_solve_cycles"
max    = 480

# Outline fixed at RTL freeze: 3:2, 212.22 x 141.48 um, from 54%
# starting utilization of the core less the keep-out
[[goal]]
figure = "die_area_um2"
max    = 30025.0
