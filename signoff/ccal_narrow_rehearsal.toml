# ----------------------------------------------------------------------
# ccal_narrow_rehearsal.toml    Metal-only change on the narrow derivative
# ----------------------------------------------------------------------

include = "signoff/ccal.limits.toml"
design  = "build/metal_narrow/design.json"
patience = 2

# The netlist synthesized from the patched RTL, which the logic side of
# the change writes (make OUTLINE=narrow metal-design names its RTL and
# bench copies, and the narrow macros)
[vars]
synth = "build/metal_narrow/logic/synth/ccal.v"

# The change is the flow variant "metal" of the rebuilt narrow release
[files]
synth = "$synth"
def   = "build/metal_narrow/base/flow/results/asap7/ccal/metal/6_final.def"
gds   = "build/metal_narrow/base/flow/results/asap7/ccal/metal/6_final.gds"

# ----------------------------------------------------------------------
# Preservation of the release
# ----------------------------------------------------------------------

# Base layers, fill included, pins and outline of the rebuilt narrow
# release, whose final DEF and netlist match eco/narrow_1_7.sha256
[frozen]
start = "build/metal_narrow/base/flow/results/asap7/ccal/base/6_final.def"
keep  = ["base_layers", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# The full size's logic power bar at grade 1, the workload power at SS
# less the SRAM macros
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 17.4

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

# Grade 1, 1,228.8 MHz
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

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

# Half of a 256 x 64 macro's 2.5 mW, as in the derivative's sign-off
[power.macro_mw]
fakeram7_256x32 = 1.25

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
