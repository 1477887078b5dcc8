# ----------------------------------------------------------------------
# ccal_compact.toml    Sign-off of the compact derivative of ccal
# ----------------------------------------------------------------------

include = "signoff/ccal.limits.toml"
design  = "build/ccal_compact/design.json"
patience = 2

# The design file is design.json with the bench copy of the release, which
# make design-files writes.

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
reason = "asynchronous reset from the chip, synchronized by two stages whose last one feeds the port hold and, with a third stage, the internal reset"


# ----------------------------------------------------------------------
# Faults of the own checks
# ----------------------------------------------------------------------

# Each own check of the compact outline in make signoff, with one fault
# planted in a copy of its layout, netlist or views, must fail and say
# why. The RTL's own checks run on the full size.

[[fault]]
name    = "sliced_register_off_site"
build   = "tclsh tests/faults/sliced_off_site.tcl build/ccal_compact"
command = "make check-floorplan OUTLINE=compact"
says    = "sliced registers off their sites"
needs   = ["build/ccal_compact/placed.def"]

[[fault]]
name    = "spare_cell_off_site"
build   = "tclsh tests/faults/spare_off_site.tcl build/ccal_compact"
command = "make check-floorplan-final OUTLINE=compact"
says    = "spare cells off their sites"
needs   = ["build/ccal_compact/flow/results/asap7/ccal/base/6_final.def"]

[[fault]]
name    = "cell_in_keepout"
build   = "tclsh tests/faults/keepout_cell.tcl build/ccal_compact"
command = "make check-floorplan-final OUTLINE=compact"
says    = "instances in the keep-out"
needs   = ["build/ccal_compact/flow/results/asap7/ccal/base/6_final.def"]

[[fault]]
name    = "wire_in_keepout"
build   = "tclsh tests/faults/keepout_wire.tcl build/ccal_compact"
command = "make check-floorplan-final OUTLINE=compact"
says    = "M1 to M7 shapes in the keep-out"
needs   = ["build/ccal_compact/flow/results/asap7/ccal/base/6_final.def"]

[[fault]]
name    = "pin_on_wrong_edge"
build   = "tclsh tests/faults/pin_wrong_edge.tcl build/ccal_compact"
command = "make check-floorplan-final OUTLINE=compact"
says    = "pins off their edge"
needs   = ["build/ccal_compact/flow/results/asap7/ccal/base/6_final.def"]

[[fault]]
name    = "scan_chain_cut"
build   = "tclsh tests/faults/chain_cut.tcl build/ccal_compact"
command = "make scan-sim-final OUTLINE=compact"
says    = "SCAN FAIL"
needs   = ["build/ccal_compact/flow/results/asap7/ccal/base/6_final.v"]

[[fault]]
name    = "final_gate_changed"
build   = "tclsh tests/faults/gate_swapped.tcl build/ccal_compact"
command = "make equiv-final OUTLINE=compact"
says    = "equivalence: FAIL"
needs   = ["build/ccal_compact/flow/results/asap7/ccal/base/6_final.v", "build/ccal_compact/synth/ccal.v"]

[[fault]]
name    = "keepout_obstructed_in_abstract"
build   = "tclsh tests/faults/lef_keepout_obstruction.tcl build/ccal_compact"
command = "make check-lef OUTLINE=compact"
says    = "FAIL  keep-out overlapped"

# The clock tree report reads the flow's extraction here, since the
# fault edits a copy of it, and leaves out the power, which the copy
# lacks.
[[fault]]
name    = "clock_net_unextracted"
build   = "tclsh tests/faults/clock_net_unextracted.tcl build/ccal_compact"
command = "make clock-tree CLOCK_SPEF_DIR= CLOCK_POWER= OUTLINE=compact"
says    = "clock nets without parasitics"
needs   = ["build/ccal_compact/flow/results/asap7/ccal/base/6_final.spef",
           "build/ccal_compact/flow/results/asap7/ccal/base/6_final.odb"]

[[fault]]
name    = "timing_model_perturbed"
build   = "tclsh tests/faults/model_perturbed.tcl build/ccal_compact"
command = "make check-models OUTLINE=compact"
says    = "MODEL FAIL  ccal_ss_func.lib"
needs   = ["build/ccal_compact/flow/results/asap7/ccal/base/6_final.def",
           "build/ccal_compact/flow/results/asap7/ccal/base/6_final.spef"]

# The chain check compares with the shift simulation's log, which the
# own checks write after the sign-off run, so the fault runs both.
[[fault]]
name    = "chain_description_wrong"
build   = "tclsh tests/faults/chain_description_wrong.tcl build/ccal_compact"
command = "make scan-sim-final check-chains OUTLINE=compact"
says    = "chain 2: length 1469 described"
needs   = ["build/ccal_compact/flow/results/asap7/ccal/base/6_final.v"]

# ----------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------

# make views writes each of them again from the layout, and they must
# equal the committed ones (Liberty within 1%).
[[rebuilt]]
committed = "views/compact/ccal.lef"
built     = "build/ccal_compact/views/ccal.lef"

[[rebuilt]]
committed = "views/compact/ccal_*.lib"
built     = "build/ccal_compact/views/ccal_*.lib"

[[rebuilt]]
committed = "views/compact/ccal_*.sdc"
built     = "build/ccal_compact/views/ccal_*.sdc"

[[rebuilt]]
committed = "views/compact/ccal_chains.txt"
built     = "build/ccal_compact/views/ccal_chains.txt"
