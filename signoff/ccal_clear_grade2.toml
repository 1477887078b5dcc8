# ----------------------------------------------------------------------
# ccal_clear_grade2.toml    Release 1.6 on the full size at grade 2
# ----------------------------------------------------------------------

include = "signoff/ccal.limits.toml"
design  = "build/ccal_clear/design_grade2.json"
patience = 2

# The netlist synthesized from the patched RTL, which the logic side of
# the change writes (make metal-design names its RTL, model and bench
# copies)
[vars]
synth = "build/ccal_clear/logic/synth/ccal.v"

# Release 1.6 is the flow variant "clear" of the rebuilt release
[files]
synth = "$synth"
def   = "build/ccal/flow/results/asap7/ccal/clear/6_final.def"
gds   = "build/ccal/flow/results/asap7/ccal/clear/6_final.gds"

# ----------------------------------------------------------------------
# Preservation of the release
# ----------------------------------------------------------------------

# Base layers, fill included, pins and outline of the rebuilt release,
# whose final DEF and netlist match eco/release_1_4.sha256
[frozen]
start = "build/ccal/flow/results/asap7/ccal/base/6_final.def"
keep  = ["base_layers", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 0.73982

[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 19.1

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

# Grade 2, 1,351.68 MHz
[[mode]]
name = "func"
sdc  = ["constraints/ccal_func.sdc"]
vars = { CCAL_PERIOD = "739.82" }

[[mode]]
name = "shift"
sdc  = ["constraints/ccal_shift.sdc"]
vars = { CCAL_PERIOD = "739.82" }

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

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

# The layout, netlist and views are those of ccal_clear.toml, so the
# faults of the own checks and the rebuilt views are judged there, once.
