# ----------------------------------------------------------------------
# ccal.toml    Sign-off configuration of the ccal block
# ----------------------------------------------------------------------

include = "signoff/ccal.limits.toml"
design  = "design.json"
patience = 2

[files]
synth = "build/ccal/synth/ccal.v"
def   = "build/ccal/flow/results/asap7/ccal/base/6_final.def"
gds   = "build/ccal/flow/results/asap7/ccal/base/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ccal_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ccal_shift.sdc"]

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
reason = "asynchronous reset from the chip, synchronized in two stages"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in shift the synchronizer flops are chain members; reset is held inactive"
