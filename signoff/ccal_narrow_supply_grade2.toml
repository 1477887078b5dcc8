# ----------------------------------------------------------------------
# ccal_narrow_supply_grade2.toml    Power and drop of narrow at grade 2
# ----------------------------------------------------------------------

# Sign-off's power and drop checks stop on the locked macro power table,
# which names the 256 x 64 and 256 x 128 macros that the derivative does
# not hold. This configuration gives those two checks the derivative's
# own table, with the specification's drop limit, and stands in for them
# until sign-off takes the locked table (signoff/pending), at grade 2.
# Run it with --only power,ir,goals.
kind = "block"
kit  = "asap7"
design  = "build/ccal_narrow/design_grade2.json"
patience = 2

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[files]
synth = "build/ccal_narrow/synth/ccal.v"
def   = "build/ccal_narrow/flow/results/asap7/ccal/base/6_final.def"
gds   = "build/ccal_narrow/flow/results/asap7/ccal/base/6_final.gds"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# The specification's figures for the SRAMs in the drop analysis: a
# 256 x 32 macro takes half of a 256 x 64's 2.5 mW, the larger share,
# and the workspace its own 1.5 mW.
[power]
mode   = "func"
corner = "SS"

[power.macro_mw]
fakeram7_256x32 = 1.25
fakeram7_128x64 = 1.5

[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 19.1

# ----------------------------------------------------------------------
# Modes and memories
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ccal_func.sdc"]
vars = { CCAL_PERIOD = "739.82" }

[[mode]]
name = "shift"
sdc  = ["constraints/ccal_shift.sdc"]
vars = { CCAL_PERIOD = "739.82" }

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]
