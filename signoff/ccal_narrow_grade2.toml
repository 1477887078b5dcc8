# ----------------------------------------------------------------------
# ccal_narrow_grade2.toml    Sign-off of the 256 x 32 derivative at grade 2
# ----------------------------------------------------------------------

include = "signoff/ccal.limits.toml"
design  = "build/ccal_narrow/design_grade2.json"
patience = 2

# The derivative's RTL is a copy of rtl/ with the narrow wrappers, which
# make design-files names with the bench copy of the release.
[vars]
layout_def = "build/ccal_narrow/flow/results/asap7/ccal/base/6_final.def"

[files]
synth = "build/ccal_narrow/synth/ccal.v"
def   = "$layout_def"
gds   = "build/ccal_narrow/flow/results/asap7/ccal/base/6_final.gds"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# Grade 2 runs at 1,351.68 MHz, 739.82 ps, with the full size's logic
# power bar at that grade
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

# Grade 2, 1,351.68 MHz; shift keeps 100 MHz and takes grade 2's bound
# on rst_n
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

# Fourteen 256 x 32 macros and the 128 x 64 workspace, each simulated
# by its own overwrite model
[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

# Sign-off takes one figure a macro name. A 256 x 32 macro takes the
# larger share of the specification's figures: half of a 256 x 64's
# 2.5 mW (a quarter of a 256 x 128's 4 mW would be 1.0 mW).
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
reason = "asynchronous reset from the chip, synchronized by two stages whose last one feeds the port hold and, with a third stage, the internal reset"


# ----------------------------------------------------------------------
# Own checks and views
# ----------------------------------------------------------------------

# The layout, netlist and views are those of ccal_narrow.toml, so the
# faults of the own checks and the rebuilt views are judged there, once.
