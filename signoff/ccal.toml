# ----------------------------------------------------------------------
# ccal.toml    Sign-off configuration of the ccal block
# ----------------------------------------------------------------------

include = "signoff/ccal.limits.toml"
design  = "build/ccal/design.json"
patience = 2

# The design file is design.json with the bench copy of the release, which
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

# Release 1.2 recovers 15 % of the logic power of release 1.1 (20.55 mW),
# the workload power at SS less the SRAM macros.
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 17.4

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

# Grade 1, 1,228.8 MHz (the constraints' default, given here so that
# no period in the environment can change it)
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

# Each own check of make signoff, with one fault planted in a copy of
# the built layout, netlist or RTL, must fail and say why.

[[fault]]
name    = "sliced_register_off_site"
build   = "tclsh tests/faults/sliced_off_site.tcl"
command = "make check-floorplan"
says    = "sliced registers off their sites"
needs   = ["build/ccal/placed.def"]

[[fault]]
name    = "spare_cell_off_site"
build   = "tclsh tests/faults/spare_off_site.tcl"
command = "make check-floorplan-final"
says    = "spare cells off their sites"
needs   = ["build/ccal/flow/results/asap7/ccal/base/6_final.def"]

[[fault]]
name    = "cell_in_keepout"
build   = "tclsh tests/faults/keepout_cell.tcl"
command = "make check-floorplan-final"
says    = "instances in the keep-out"
needs   = ["build/ccal/flow/results/asap7/ccal/base/6_final.def"]

[[fault]]
name    = "wire_in_keepout"
build   = "tclsh tests/faults/keepout_wire.tcl"
command = "make check-floorplan-final"
says    = "M1 to M7 shapes in the keep-out"
needs   = ["build/ccal/flow/results/asap7/ccal/base/6_final.def"]

[[fault]]
name    = "pin_on_wrong_edge"
build   = "tclsh tests/faults/pin_wrong_edge.tcl"
command = "make check-floorplan-final"
says    = "pins off their edge"
needs   = ["build/ccal/flow/results/asap7/ccal/base/6_final.def"]

[[fault]]
name    = "scan_chain_cut"
build   = "tclsh tests/faults/chain_cut.tcl"
command = "make scan-sim-final"
says    = "SCAN FAIL"
needs   = ["build/ccal/flow/results/asap7/ccal/base/6_final.v"]

[[fault]]
name    = "control_register_without_reset"
patch   = "tests/faults/irq_without_reset.patch"
command = "make reset-sim"
says    = "RESET FAIL"

[[fault]]
name    = "mask_register_without_reset"
patch   = "tests/faults/mask_without_reset.patch"
command = "make reset-sim"
says    = "RESET FAIL"

# irq_clear_only without its reset hides from the reset simulation, since
# its unknown value meets only flags that are 0 there, so the bench,
# whose reset_solve run clears a set flag after a reset, catches it.
[[fault]]
name    = "clear_only_register_without_reset"
patch   = "tests/faults/irq_clear_only_without_reset.patch"
command = "make bench BENCH_RUNS=reset_solve"
says    = "BENCH FAIL"

[[fault]]
name    = "final_gate_changed"
build   = "tclsh tests/faults/gate_swapped.tcl"
command = "make equiv-final"
says    = "equivalence: FAIL"
needs   = ["build/ccal/flow/results/asap7/ccal/base/6_final.v", "build/ccal/synth/ccal.v"]

[[fault]]
name    = "keepout_obstructed_in_abstract"
build   = "tclsh tests/faults/lef_keepout_obstruction.tcl"
command = "make check-lef"
says    = "FAIL  keep-out overlapped"

# The clock tree report reads the flow's extraction here, since the
# fault edits a copy of it, and leaves out the power, which the copy
# lacks.
[[fault]]
name    = "clock_net_unextracted"
build   = "tclsh tests/faults/clock_net_unextracted.tcl"
command = "make clock-tree CLOCK_SPEF_DIR= CLOCK_POWER="
says    = "clock nets without parasitics"
needs   = ["build/ccal/flow/results/asap7/ccal/base/6_final.spef",
           "build/ccal/flow/results/asap7/ccal/base/6_final.odb"]

[[fault]]
name    = "timing_model_perturbed"
build   = "tclsh tests/faults/model_perturbed.tcl"
command = "make check-models"
says    = "MODEL FAIL  ccal_ss_func.lib"
needs   = ["build/ccal/flow/results/asap7/ccal/base/6_final.def",
           "build/ccal/flow/results/asap7/ccal/base/6_final.spef"]

# The chain check compares with the shift simulation's log, which the
# own checks write after the sign-off run, so the fault runs both.
[[fault]]
name    = "chain_description_wrong"
build   = "tclsh tests/faults/chain_description_wrong.tcl"
command = "make scan-sim-final check-chains"
says    = "chain 2: length 1469 described"
needs   = ["build/ccal/flow/results/asap7/ccal/base/6_final.v"]

# ----------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------

# make views writes each of them again from the layout, and they must
# equal the committed ones (Liberty within 1%).
[[rebuilt]]
committed = "views/ccal.lef"
built     = "build/ccal/views/ccal.lef"

[[rebuilt]]
committed = "views/ccal_*.lib"
built     = "build/ccal/views/ccal_*.lib"

[[rebuilt]]
committed = "views/ccal_*.sdc"
built     = "build/ccal/views/ccal_*.sdc"

[[rebuilt]]
committed = "views/ccal_chains.txt"
built     = "build/ccal/views/ccal_chains.txt"
