# Organettor-CCAL

Organettor-CCAL (`ccal`) is the coupler-network de-embedding calibrator of the
64T64R digital front end: one flat ASAP7 hard macro at 1,228.8 MHz with six
SRAMs and about 56,000 placed instances. It takes loopback captures and
coupler matrices on an AXI4-Stream input, correlates them against the PRBS
pilot, accumulates the normal equations of each group of four antenna chains
on four shared complex 18 x 18 lanes, solves them by LDL^H factorization, and
sends eight 24-bit complex responses per subband on an AXI4-Stream output.

![Routed ccal](doc/figures/ccal_routed.png)

Routed layout (release 1.0, run 9, commit a3945e0): capture buffers and correlation store
in the west column, coupler stores facing across a channel on the south
edge, the workspace east of them, and the empty keep-out in the southeast
corner.

## Targets and results

The table below gives each target of the specification against the figure
of the full sign-off run of release 1.0, built by `make signoff` from a
clean build folder at commit a3945e0 (run 9 in `runs/`, the same figures as
run 8), unless the row names another source.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, extracted | 813.8 ps, slack >= 0 | +28.6 ps, TNS 0 | sign-off slack |
| Hold, SS and FF | slack >= 0 | +9.1 ps (FF, scan shift paths), +27.1 ps (SS) | sign-off slack |
| Shift mode at 10 ns | slack >= 0 | +90.2 ps setup (SS), +9.1 ps hold (FF) | sign-off slack |
| Port budgets, skew at port registers | locked limits | pass | sign-off sdc, clocks |
| Slew, capacitance, fanout | Liberty and SDC | pass | sign-off electrical |
| Throughput at LANES = 4 | <= 480 cycles a solve | 434 | bench `test=workload` |
| Instances | about 50,000 (limit 100,000) | 49,638 synthesized, 55,918 placed | sign-off size |
| Outline | 212.22 x 141.48 um, fixed at RTL freeze | 30,024.9 um2 | sign-off goals |
| Utilization less the keep-out (spec 7.1) | 54% at the start | 54.1% synthesized, 56.1% placed, 57.7% final | `scripts/check_floorplan.tcl` |
| SLVT share | <= 35% of cells | 10.9% of 55,918 logic cells (8.7% of all 127,930 instances, fill included) | `scripts/check_floorplan.tcl` |
| Static IR drop per rail | <= 2% | 1.53% (estimate: typical SRAM power) | sign-off ir |
| DRC, LVS, routing, antennas | clean | clean on sign-off's 66 windows (antennas: no ASAP7 rules) | sign-off drc, lvs, routing |
| Whole-die DRC, flow's deck | no marker | open: markers of stock classes from M4 up, see `runs/run06_full_die_drc.rst` | `make drc-full` |
| Keep-out, pins, macros, chains, slices | as planned | pass on the placed and final layout | `scripts/check_floorplan.tcl` |
| Abstract | keep-out free below M8 | pass | `make check-lef` |
| Timing models, SS and FF, both modes | agree with the block | pass; capture stream up to 14 ps pessimistic | `make check-models` |
| Clock insertion, SS (min, mean, max) | none | 153.2, 167.1, 180.6 ps; skew 27.5 ps | `make clock-tree` |
| Clock insertion, FF (min, mean, max) | none | 98.2, 110.2, 120.8 ps; skew 22.6 ps | `make clock-tree` |
| Clock cells by Vt | none | 704 buffers, all SLVT; 82 clock gates, LVT | `make clock-tree` |
| Scan shift through every chain | 8 chains | pass, 1,457 or 1,458 flops each | `make scan-sim-final` |
| Reset: no unknown control output, no transfer or store write in reset | four-state, both release orders | pass | `make reset-sim` |
| Bench, coverage, mutants | all pass, 90%, 26/30, 14/20 | pass, 99.2% lines and 97.0% branches, 29/30 and 17/20 | sign-off function checks |
| Faults of the own checks | each caught | 11 of 11 | sign-off faults |
| Committed views (abstract, models, constraints, chains) | equal to the rebuilt ones | 8 of 8 | sign-off rebuilt |
| Chain description | agrees with the shift simulation | 8 lengths and parities | `make check-chains` |
| Power, workload at SS | no limit | 58.2 mW (estimate: typical SRAM views) | sign-off power |

## Status

Release 1.0, signed off at commit a3945e0: a clean `make signoff` ended in
SIGNOFF PASS (31 checks passed; frozen, antenna and levels not applicable
with their reasons in `runs/run08_release.rst`), with all 11 fault entries
caught, the committed views equal to the rebuilt ones and every own check
of the target passing on the final layout, netlist and views.
`signoff run signoff/ccal.toml --release` then passed on the same build
(31 checks passed, figures within 2% of those recorded), and `.ci/run`
passed at the same commit with an empty HOME. The figures are recorded in `runs/signoff.csv`, and
`signoff/pending` is empty. The release notes are `doc/release_notes.rst`.

Open or weak:

- The flow's KLayout deck over the whole die finds markers from M4 up in
  rules that sign-off counts as stock: errors of the deck, the via arrays
  of the supply stacks, and tip and parallel-run rules on M4 and M5 that
  the platform's technology LEF does not give the router. None was fixed,
  and the front-end and V0 to M3 rules did not finish over the whole die
  (`runs/run06_full_die_drc.rst`). Sign-off's deck, on 66 of the die's 330
  windows a run, is the verdict.
- Hold at FF is +9.1 ps, set by scan shift paths; the repair round on the
  routed layout now holds every end to 10 ps by the flow's extraction, and
  sign-off reads up to 0.9 ps less (`runs/run07_hold_at_ff.rst`).
- Mutants 4 and 104 survive the bench; the equivalence checker gave no
  answer on either within 900 s (`tb/README.rst`, section 3). Mutant 108
  is caught only by the project's reset simulation, which may read inside
  the design, so the sign-off mutant run still counts it.
- The timing models ask up to 14 ps (SS) and 8 ps (FF) more hold of
  `s_axis_tdata` than the block needs, because their timer lowers the delay
  of a cell whose two inputs switch together (`doc/integration.rst`,
  section 2).
- The SRAMs have typical-only timing views and no layout, so the power and
  IR drop figures are estimates and the macros are black boxes at DRC.
- The project's equivalence proof of a netlist to the RTL lets an unknown
  of the RTL take any value, because about 10,000 datapath registers take
  no reset; with unknowns held free the proof was inconclusive after 15
  minutes.
- The design is flat, so flat timing across a hierarchy does not apply.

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
| `make views` | Hand-off views in `build/ccal/views/`: GDS, LEF, SS and FF Liberty of each mode, netlist, SPEF, SDC of each mode, chain description; the LEF, Liberty, SDC and chain description are also committed under `views/` |
| `make pin-table` | The pin and supply strap tables of the integration notes, from the abstract |
| `make signoff` | Clean rebuild to the views, the full sign-off run with its fault entries, and the own checks (about 45 minutes) |
| `make check-floorplan`, `scan-sim`, `reset-sim`, `equiv`, `check-lef`, `check-models`, `clock-tree` | The project's own checks; each has a `-bad` or failing-input demonstration |
| `make drc-full` | The flow's KLayout deck over the whole die of the final GDS |
| `make mutant-proofs` | The equivalence proof of mutant 96, and mutants 90 and 108 shown caught |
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
| `views/` | Committed hand-off views: abstract, timing models, constraints, chain description |
