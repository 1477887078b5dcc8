# ----------------------------------------------------------------------
# ccal_compact.toml    Sign-off of the compact derivative of ccal
# ----------------------------------------------------------------------

include = "signoff/ccal.limits.toml"
design  = "design.json"
patience = 2

# The routed layout is the final one unless a run names another with
# -D layout_def=FILE, such as the layout before the Vt recovery.
[vars]
layout_def = "build/ccal_compact/flow/results/asap7/ccal/base/6_final.def"

[files]
synth = "build/ccal_compact/synth/ccal.v"
def   = "$layout_def"
gds   = "build/ccal_compact/flow/results/asap7/ccal/base/6_final.gds"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# The cost-reduced die's slot for the block
[[goal]]
figure = "die_area_um2"
max    = 25000.0

# The full-size block's logic power bar at grade 1, the workload power
# at SS less the SRAM macros
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 17.4

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

# Grade 1 only, 1,228.8 MHz (the constraints' default, given here so
# that no period in the environment can change it)
[[mode]]
name = "func"
sdc  = ["constraints/ccal_func.sdc"]
vars = { CCAL_PERIOD = "813.8" }

[[mode]]
name = "shift"
sdc  = ["constraints/ccal_shift.sdc"]
vars = { CCAL_PERIOD = "813.8" }

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

# The platform's models OR writes into the word and fakeram7_128x64 has
# none, so each macro is simulated by its own overwrite model.
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

# ----------------------------------------------------------------------
# Scan and reset
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset from the chip, synchronized by two pairs of two stages"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in shift every chain flop takes its scan input; rst_n sets only the four synchronizer flops, which are on no chain"

