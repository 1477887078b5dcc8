# ----------------------------------------------------------------------
# ccal_compact_clear.toml    Release 1.6 on the compact derivative
# ----------------------------------------------------------------------

include = "signoff/ccal.limits.toml"
design  = "build/ccal_compact_clear/design.json"
patience = 2

# The netlist synthesized from the patched RTL, which the logic side of
# the change writes (make metal-design names its RTL, model and bench
# copies)
[vars]
synth = "build/ccal_compact_clear/logic/synth/ccal.v"

# Release 1.6 is the flow variant "clear" of the rebuilt release
[files]
synth = "$synth"
def   = "build/ccal_compact/flow/results/asap7/ccal/clear/6_final.def"
gds   = "build/ccal_compact/flow/results/asap7/ccal/clear/6_final.gds"

# ----------------------------------------------------------------------
# Preservation of the release
# ----------------------------------------------------------------------

# Base layers, fill included, pins and outline of the rebuilt compact
# release, whose final DEF and netlist match eco/compact_1_5.sha256
[frozen]
start = "build/ccal_compact/flow/results/asap7/ccal/base/6_final.def"
keep  = ["base_layers", "pins", "pin_order", "outline"]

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

# Grade 1 only, 1,228.8 MHz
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

# ----------------------------------------------------------------------
# Faults of the own checks
# ----------------------------------------------------------------------

# Each own check of the outline, run on the change by make signoff, with
# one fault planted in a copy of the changed layout, netlist, views or
# RTL, must fail and say why.

[[fault]]
name    = "spare_cell_off_site"
build   = "tclsh tests/faults/spare_off_site.tcl build/ccal_compact clear"
command = "make OUTLINE=compact metal-own-check-floorplan-final"
says    = "spare cells off their sites"
needs   = ["build/ccal_compact/flow/results/asap7/ccal/clear/6_final.def"]

[[fault]]
name    = "cell_in_keepout"
build   = "tclsh tests/faults/keepout_cell.tcl build/ccal_compact clear"
command = "make OUTLINE=compact metal-own-check-floorplan-final"
says    = "instances in the keep-out"
needs   = ["build/ccal_compact/flow/results/asap7/ccal/clear/6_final.def"]

[[fault]]
name    = "wire_in_keepout"
build   = "tclsh tests/faults/keepout_wire.tcl build/ccal_compact clear"
command = "make OUTLINE=compact metal-own-check-floorplan-final"
says    = "M1 to M7 shapes in the keep-out"
needs   = ["build/ccal_compact/flow/results/asap7/ccal/clear/6_final.def"]

[[fault]]
name    = "pin_on_wrong_edge"
build   = "tclsh tests/faults/pin_wrong_edge.tcl build/ccal_compact clear"
command = "make OUTLINE=compact metal-own-check-floorplan-final"
says    = "pins off their edge"
needs   = ["build/ccal_compact/flow/results/asap7/ccal/clear/6_final.def"]

[[fault]]
name    = "scan_chain_cut"
build   = "tclsh tests/faults/chain_cut.tcl build/ccal_compact clear"
command = "make OUTLINE=compact metal-own-scan-sim-final"
says    = "SCAN FAIL"
needs   = ["build/ccal_compact/flow/results/asap7/ccal/clear/6_final.v"]

# The reset simulation reads the patched copy, which metal-patch
# writes again; each fault changes the RTL patch of release 1.6.
[[fault]]
name    = "control_register_without_reset"
patch   = "tests/faults/clear_irq_without_reset.patch"
command = "make OUTLINE=compact metal-patch metal-own-reset-sim"
says    = "RESET FAIL"

[[fault]]
name    = "mask_register_without_reset"
patch   = "tests/faults/clear_mask_without_reset.patch"
command = "make OUTLINE=compact metal-patch metal-own-reset-sim"
says    = "RESET FAIL"

# irq_clear_only without its reset hides from the reset simulation, since
# its unknown value meets only flags that are 0 there, so the bench of the
# change, whose reset_solve run clears a set flag after a reset, catches it.
[[fault]]
name    = "clear_only_register_without_reset"
patch   = "tests/faults/clear_only_without_reset.patch"
command = "make OUTLINE=compact metal-patch metal-bench"
says    = "BENCH FAIL"

# The mapper of the compact's first mapping (run 31): the map of the
# change must stop at its proof of the interrupt register and write no
# edit list.
[[fault]]
name    = "first_compact_mapping"
patch   = "tests/faults/dr79_first_mapping.patch"
command = "make OUTLINE=compact metal-map"
says    = "proof: the next state of u_status.irq_q"
needs   = ["build/ccal_compact/flow/results/asap7/ccal/base/6_final.v",
           "build/ccal_compact/flow/results/asap7/ccal/base/6_final.def"]

[[fault]]
name    = "final_gate_changed"
build   = "tclsh tests/faults/gate_swapped.tcl build/ccal_compact clear"
command = "make OUTLINE=compact metal-equiv"
says    = "equivalence: FAIL"
needs   = ["build/ccal_compact/flow/results/asap7/ccal/clear/6_final.v"]

[[fault]]
name    = "keepout_obstructed_in_abstract"
build   = "tclsh tests/faults/lef_keepout_obstruction.tcl build/ccal_compact_clear"
command = "make OUTLINE=compact metal-own-check-lef"
says    = "FAIL  keep-out overlapped"

# The clock tree report reads the flow's extraction here, since the
# fault edits a copy of it, and leaves out the power, which the copy
# lacks.
[[fault]]
name    = "clock_net_unextracted"
build   = "tclsh tests/faults/clock_net_unextracted.tcl build/ccal_compact clear"
command = "make OUTLINE=compact metal-own-clock-tree CLOCK_SPEF_DIR= CLOCK_POWER="
says    = "clock nets without parasitics"
needs   = ["build/ccal_compact/flow/results/asap7/ccal/clear/6_final.spef",
           "build/ccal_compact/flow/results/asap7/ccal/clear/6_final.odb"]

[[fault]]
name    = "timing_model_perturbed"
build   = "tclsh tests/faults/model_perturbed.tcl build/ccal_compact_clear"
command = "make OUTLINE=compact metal-own-check-models"
says    = "MODEL FAIL  ccal_ss_func.lib"
needs   = ["build/ccal_compact/flow/results/asap7/ccal/clear/6_final.def",
           "build/ccal_compact/flow/results/asap7/ccal/clear/6_final.spef"]

# The chain check compares with the shift simulation's log, which the
# own checks write after the sign-off run, so the fault runs both.
[[fault]]
name    = "chain_description_wrong"
build   = "tclsh tests/faults/chain_description_wrong.tcl build/ccal_compact_clear"
command = "make OUTLINE=compact metal-own-scan-sim-final metal-own-check-chains"
says    = "chain 2: length 1469 described"
needs   = ["build/ccal_compact/flow/results/asap7/ccal/clear/6_final.v"]

# ----------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------

# make metal-views writes each of them again from the changed layout,
# and they must equal the committed views of release 1.6 (Liberty within
# 1%).
[[rebuilt]]
committed = "views/compact/ccal.lef"
built     = "build/ccal_compact_clear/views/ccal.lef"

[[rebuilt]]
committed = "views/compact/ccal_*.lib"
built     = "build/ccal_compact_clear/views/ccal_*.lib"

[[rebuilt]]
committed = "views/compact/ccal_*.sdc"
built     = "build/ccal_compact_clear/views/ccal_*.sdc"

[[rebuilt]]
committed = "views/compact/ccal_chains.txt"
built     = "build/ccal_compact_clear/views/ccal_chains.txt"
