# Organettor-CCAL

Organettor-CCAL (`ccal`) is the coupler-network de-embedding calibrator of the
64T64R digital front end: one flat ASAP7 hard macro at 1,228.8 MHz with six
SRAMs and about 56,000 placed instances. It takes loopback captures and
coupler matrices on an AXI4-Stream input, correlates them against the PRBS
pilot, accumulates the normal equations of each group of four antenna chains
on four shared complex 18 x 18 lanes, solves them by LDL^H factorization, and
sends eight 24-bit complex responses per subband on an AXI4-Stream output.

![Routed ccal](doc/figures/ccal_routed.png)

Routed layout (commit 9ff92a3): capture buffers and correlation store in the
west column, coupler stores facing across a channel on the south edge, the
workspace east of them, and the empty keep-out in the southeast corner.

## Targets and results

The table below gives each target of the specification against the figure
of the full sign-off run of the routed layout, built by `make signoff`
from a clean build folder at commit 9ff92a3 (the same figures as the
recorded run at d66e0ab), unless the row names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, extracted | 813.8 ps, slack >= 0 | +28.6 ps, TNS 0 | sign-off slack |
| Hold, SS and FF | slack >= 0 | +8.9 ps (FF) | sign-off slack |
| Shift mode at 10 ns | slack >= 0 | +90.2 ps setup (SS) | sign-off slack, run 4 |
| Port budgets, skew at port registers | locked limits | pass | sign-off sdc, clocks |
| Slew, capacitance, fanout | Liberty and SDC | pass | sign-off electrical |
| Throughput at LANES = 4 | <= 480 cycles a solve | 434 | bench `test=workload` |
| Instances | about 50,000 (limit 100,000) | 49,638 synthesized, 55,901 placed | sign-off size, run 4 |
| Utilization less the keep-out | 54% at the start | 54.1% synthesized, 57.7% final | `scripts/check_floorplan.tcl` |
| SLVT share | <= 35% of cells | 8.7% (final, fill included) | `scripts/check_floorplan.tcl` |
| Static IR drop per rail | <= 2% | 1.53% | sign-off ir, run 4 |
| DRC, LVS, routing, antennas | clean | clean (antennas: no ASAP7 rules) | sign-off drc, lvs, routing |
| Keep-out, pins, macros, chains, slices | as planned | pass on the final layout | `scripts/check_floorplan.tcl` |
| Scan shift through every chain | 8 chains | pass, 1,457 or 1,458 flops each | `make scan-sim-final` |
| No unknown control output after reset | four-state | pass | `make reset-sim` |
| Bench, coverage, mutants | all pass, 90%, 26/30, 14/20 | pass, pass, 29/30 and 16/20 | sign-off function checks |
| Power, workload at SS | no limit | 58.2 mW | sign-off power |

## Status

Signed off: a clean `make signoff` at commit 9ff92a3 ended in SIGNOFF PASS
(29 checks passed, 5 not applicable with their reasons in
`runs/run05_signoff_pass.rst`), and every own check of the target passed on
the final layout and netlist. The figures equal those recorded in
`runs/signoff.csv`, and `signoff/pending` is empty.

The design is flat, so flat timing across a hierarchy does not apply. The
deck samples 66 of the die's 330 windows each run; a second draw and a
whole-die run of the M7 width rule also passed, and the other windows are
unchecked. The SRAMs have typical-only timing views and no layout, so the
power and IR drop figures are estimates and the macros are black boxes at
DRC. The project's equivalence proof of a netlist to the RTL lets an unknown
of the RTL take any value, because about 10,000 datapath registers take no
reset; with unknowns held free the proof was inconclusive after 15 minutes. Five mutants survive the bench; `tb/README.rst` gives the
reading of each, and none was proved equivalent by a tool. Hold at FF is
thin: +8.9 ps here, and +3 to +9 ps over the layouts of runs 1 to 4.

The RTL was frozen at commit 3352733 with LANES = 4 and the outline
212.22 x 141.48 um (specification, section 10).

## Building

The flow needs the installed tools that `tools/README.rst` lists (synthesis,
place and route, simulation and equivalence, with their versions and the
step each runs), OpenROAD-flow-scripts with the ASAP7 platform at
`$FLOW_HOME`, KLayout, Verilator, and the machine's `signoff` command, which
is the project's sign-off.

| Command | Result |
|---|---|
| `make ci` | The checks of every landing (about 5 minutes); `.ci/run` installs what it needs and calls it |
| `make synth floorplan place cts grt route eco final gds` | The layout, each stage from the saved database of the one before, redone only when its inputs change |
| `make views` | Hand-off views in `build/ccal/views/`: GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC |
| `make signoff` | Clean rebuild to the views, the full sign-off run and the own checks (about 15 minutes) |
| `make check-floorplan`, `scan-sim`, `reset-sim`, `equiv` | The project's own checks; each has a `-bad` or failing-input demonstration |
| `python3 model/gen_cases.py` | Regenerates the bench cases in `tests/cases` from the model |

The build folder is `build/`, which is not committed.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, design review |
| `rtl/` | RTL, one module per file; `rtl/models` holds the SRAM simulation models |
| `model/` | Bit-exact reference model and the case generator |
| `tb/`, `tests/` | Top-level testbench, model tests, generated cases, scan and reset benches |
| `constraints/` | One SDC per mode |
| `flow/`, `eco/`, `scripts/` | Flow settings, layout and ECO scripts, own checks |
| `tools/` | Tool commands, synthesis script and versions |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Run table, run records and the recorded sign-off figures |
