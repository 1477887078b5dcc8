# ----------------------------------------------------------------------
# ccal_grade2.toml    Sign-off of the ccal block at grade 2
# ----------------------------------------------------------------------

include = "signoff/ccal.limits.toml"
design  = "build/ccal/design_grade2.json"
patience = 2

# The design file is design_grade2.json with the bench copy of the release, which
# make design-files writes.

# The routed layout is the final one unless a run names another with
# -D layout_def=FILE, such as the layout before the Vt recovery.
[vars]
layout_def = "build/ccal/flow/results/asap7/ccal/base/6_final.def"

[files]
synth = "build/ccal/synth/ccal.v"
def   = "$layout_def"
gds   = "build/ccal/flow/results/asap7/ccal/base/6_final.gds"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# Grade 2 runs at 1,351.68 MHz, 739.82 ps. Its bench and power workload
# run at that period through design_grade2.json, which differs from
# design.json in the clock only.
[[goal]]
figure = "period_ns"
max    = 0.73982

# Grade 1's energy per cycle, 14.16 pJ, at the faster clock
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
reason = "asynchronous reset from the chip, synchronized by two stages whose last one feeds the port hold and, with a third stage, the internal reset"


# ----------------------------------------------------------------------
# Own checks and views
# ----------------------------------------------------------------------

# The layout, netlist and views are those of ccal.toml, so the faults of
# the own checks and the rebuilt views are judged there, once.
