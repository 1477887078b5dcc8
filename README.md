# Organettor-CCAL

Organettor-CCAL (`ccal`) is the coupler-network de-embedding calibrator of the
64T64R digital front end: one flat ASAP7 hard macro at 1,228.8 MHz with six
SRAMs and about 56,000 placed instances. It takes loopback captures and
coupler matrices on an AXI4-Stream input, correlates them against the PRBS
pilot, accumulates the normal equations of each group of four antenna chains
on four shared complex 18 x 18 lanes, solves them by LDL^H factorization, and
sends eight 24-bit complex responses per subband on an AXI4-Stream output.

![Routed ccal](doc/figures/ccal_routed.png)

Routed layout of release 1.1 (run 11, commit 60d72c0): capture buffers
and correlation store in the west column, coupler stores facing across a
channel on the south edge, the workspace east of them, and the empty
keep-out in the southeast corner. The white frames mark the cells that the
release 1.1 ECO added.

## Releases

| Release | Commit | Content |
|---|---|---|
| 1.1 | 60d72c0 | Error interrupt masks (`irq_error_mask`, control bits 37:34), made as a functional ECO on the routed 1.0 layout; same abstract |
| 1.0 | a3945e0 | RTL frozen at 3352733 (LANES = 4), layout, hand-off views |

Release 1.1 keeps the 1.0 RTL and scripts as they are: `make` rebuilds
the 1.0 layout, checks it against the committed digests of release 1.0's
final DEF and netlist (`eco/base_1_0.sha256`), and then applies the ECO
(`eco/`: the RTL and bench patches, `cones.py` and `release_1_1.tcl`).
Release 1.0 alone is built by `git checkout a3945e0` and `make signoff` in
a clean clone. The release notes are `doc/release_notes.rst`.

## Targets and results

The table below gives each target of the specification against the figure
of the full sign-off run of each release, built by `make signoff` from a
clean build folder: release 1.1 at commit 17d44b9, whose build inputs are
those of the release commit 60d72c0 (run 11 in `runs/`), and release 1.0
at commit a3945e0 (run 9), unless the row names another source.

| Target | Limit | 1.1 (run 11) | 1.0 (run 9) | Source |
|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, extracted | 813.8 ps, slack >= 0 | +28.6 ps, TNS 0 | +28.6 ps, TNS 0 | sign-off slack |
| Hold, SS and FF | slack >= 0 | +9.1 ps (FF), +27.0 ps (SS) | +9.1 ps (FF), +27.1 ps (SS) | sign-off slack |
| Shift mode at 10 ns | slack >= 0 | +90.5 ps setup (SS), +9.1 ps hold (FF) | +90.2 ps, +9.1 ps | sign-off slack |
| Port budgets, skew at port registers | locked limits | pass | pass | sign-off sdc, clocks |
| Slew, capacitance, fanout | Liberty and SDC | pass | pass | sign-off electrical |
| Throughput at LANES = 4 | <= 480 cycles a solve | 434 | 434 | bench `test=workload` |
| Instances | about 50,000 (limit 100,000) | 56,051 placed (the ECO's cones come from a resynthesis of 49,073 cells) | 49,638 synthesized, 55,918 placed | sign-off size, placement |
| Outline | 212.22 x 141.48 um, fixed at RTL freeze | 30,024.9 um2 | 30,024.9 um2 | sign-off goals |
| Utilization less the keep-out (spec 7.1) | 54% at the start | 57.8% final | 57.7% final | `scripts/check_floorplan.tcl` |
| SLVT share | <= 35% of cells | 10.9% of 56,051 logic cells | 10.9% of 55,918 | `scripts/check_floorplan.tcl` |
| Static IR drop per rail | <= 2% | 1.53% (estimate, section 6 of the integration notes) | 1.53% | sign-off ir |
| DRC, LVS, routing, antennas | clean | clean on sign-off's 66 windows (antennas: no ASAP7 rules) | same | sign-off drc, lvs, routing |
| Whole-die DRC, flow's deck | no marker | every section ended; markers only in the stock classes of run 6, none fixed (run 10) | stock classes from M4 up; V0 to M3 unfinished in run 6, ended in run 10 | `make drc-full` |
| Preservation of the 1.0 layout | no base cell moved; pins, pin order, outline, clock tree kept | pass: 144 cells added, 11 removed (named in advance), 0 moved, 288 nets rerouted | -- | sign-off frozen |
| Equivalence of the final netlist | proved | to the resynthesized netlist and to the RTL (556 of 35,649 points by simulation) | to the RTL | sign-off equiv, rtl; `make equiv-final` |
| Keep-out, pins, macros, chains, slices | as planned | pass on the placed and final layout | pass | `scripts/check_floorplan.tcl` |
| Abstract | keep-out free below M8 | pass, byte-equal to 1.0's | pass | `make check-lef` |
| Timing models, SS and FF, both modes | agree with the block | pass; capture stream up to 14 ps pessimistic | pass | `make check-models` |
| Clock insertion, SS (min, mean, max) | none | 153.2, 167.1, 180.6 ps; skew 27.4 ps | 153.2, 167.1, 180.6 ps; 27.5 ps | `make clock-tree` |
| Clock insertion, FF (min, mean, max) | none | 98.2, 110.2, 120.8 ps; skew 22.6 ps | 98.2, 110.2, 120.8 ps; 22.6 ps | `make clock-tree` |
| Clock cells by Vt | none | 704 buffers, all SLVT; 82 clock gates, LVT | same | `make clock-tree` |
| Scan shift through every chain | 8 chains, within one flop | pass: chains 0 to 4 of 1,458, 5 to 7 of 1,457 | pass: 1,458 and 7 x 1,457 | `make scan-sim-final` |
| Reset: no unknown control output, no transfer or store write in reset | four-state, both release orders | pass, mask registers included | pass | `make reset-sim` |
| Bench, coverage, mutants | all pass, 90%, 26/30, 14/20 | pass (12 runs), 99.2% lines and 97.1% branches, 29/30 and 18/20 | pass, 99.2% and 97.0%, 29/30 and 17/20 | sign-off function checks |
| Faults of the own checks | each caught | 12 of 12 | 11 of 11 | sign-off faults |
| Committed views (abstract, models, constraints, chains) | equal to the rebuilt ones | 8 of 8 | 8 of 8 | sign-off rebuilt |
| Power, workload at SS | no limit | 58.18 mW by sign-off; 37.55 mW with the SRAMs at the specification's figures alone (estimates) | 58.16 mW; 37.53 mW | sign-off power, integration 6 |

Sign-off's workload power of release 1.1 (run 11, SS, functional mode)
is 3.30 mW of clock tree, 8.62 mW of registers and 8.62 mW of
combinational logic (1.88 mW of leakage among them), and 37.63 mW of
SRAMs: 20.63 mW of clock energy that the placeholder SRAM Liberty charges
on every edge and 17.00 mW of the specification's figures for the six
macros. The block with the SRAMs at the specification's figures alone
takes 37.55 mW (1.0, run 9: 37.53 mW). The IR drop of 1.53% was computed
with the full sign-off power as instance currents and ideal supplies at the
M9 pins (integration notes, section 6).

## Status

Release 1.1 is commit 60d72c0. A clean `make signoff` at 17d44b9 (the
same build inputs; 60d72c0 adds the figures that it recorded) ended in
SIGNOFF PASS (31 checks passed, `frozen`, `equiv` and `rtl` among them;
antenna and levels not applicable, and record not compared, since that run
wrote the figures), with all 12 fault entries caught, the
committed views equal to the rebuilt ones and every own check of the target
passing on the final layout, netlist and views (run 11). At 60d72c0,
`signoff run signoff/ccal.toml --release` then passed on the same build
(32 checks passed, figures within 2% of those recorded), and `.ci/run`
passed in a fresh clone with an empty HOME (5 min 23 s). Later commits
change only documents, run records and the whole-die DRC target (`make
drc-full`, run 10), which neither `make signoff` nor CI runs. `signoff/pending` is empty. Release 1.0 (commit a3945e0) passed the same
way (run 9).

Open or weak:

- The flow's KLayout deck over the whole die finds markers in rule classes
  that sign-off counts as stock (deck errors, the supply stacks' via arrays,
  tip and parallel-run rules on M4 and M5 that the technology LEF does not
  give the router, kit cells); none was fixed (`runs/run06_full_die_drc.rst`,
  `runs/run10_drc_sections.rst`). Sign-off's deck, on 66 of the die's 330
  windows a run, is the verdict.
- Hold at FF is +9.1 ps in both releases, set by scan shift paths of the
  1.0 layout; the repair rounds hold every end to 10 ps by the flow's
  extraction, and sign-off reads up to 0.9 ps less
  (`runs/run07_hold_at_ff.rst`).
- Mutants 4, 104 and 108 survive the bench's mutant run; the equivalence
  checker gave no answer on 4 and 104 within 900 s, and 108 is caught only
  by the reset simulation, which may read inside the design
  (`tb/README.rst`, section 3). No mutant of the draw falls in the mask
  logic; 21 mutants made by hand there all fail a mask run.
- The bench predicts flags 2 and 3 and their interrupts edge by edge, but
  takes flags 0 and 1 from the block and checks only their interrupts.
- The timing models ask up to 14 ps (SS) and 8 ps (FF) more hold of
  `s_axis_tdata` than the block needs, because their timer lowers the delay
  of a cell whose two inputs switch together (integration notes,
  section 2).
- The SRAMs have typical-only timing views and no layout, so the power and
  IR drop figures are estimates, the sign-off power counts the SRAMs about
  twice (integration notes, section 6), and the macros are black boxes at
  DRC.
- The project's equivalence proof of a netlist to the RTL lets an unknown
  of the RTL take any value, because about 10,000 datapath registers take
  no reset.
- The design is flat, so flat timing across a hierarchy does not apply.

The RTL of release 1.0 was frozen at commit 3352733 with LANES = 4 and the
outline 212.22 x 141.48 um (specification, section 10); release 1.1 changes
it only through `eco/rtl_1_1.patch` (specification, section 11).

## Building

The flow needs the installed tools that `tools/README.rst` lists (synthesis,
place and route, simulation and equivalence, with their versions and the
step each runs), OpenROAD-flow-scripts with the ASAP7 platform at
`$FLOW_HOME`, KLayout, Verilator, and the machine's `signoff` command, which
is the project's sign-off.

| Command | Result |
|---|---|
| `make ci` | The checks of every landing (about 5 minutes); `.ci/run` installs what it needs and calls it |
| `make synth floorplan place cts grt route eco final gds` | The 1.0 layout, each stage from the saved database of the one before, redone only when its inputs change |
| `make base-check eco-synth eco-layout eco-final` | The digest check of the 1.0 base, the patched RTL synthesized again, the release 1.1 ECO on the 1.0 layout, and its final database and GDS; `make base-check-bad` shows the digest check failing |
| `make views` | Hand-off views in `build/ccal/views/`: GDS, LEF, SS and FF Liberty of each mode, netlist, SPEF, SDC of each mode, chain description; the LEF, Liberty, SDC and chain description are also committed under `views/` |
| `make pin-table` | The pin and supply strap tables of the integration notes, from the abstract |
| `make signoff` | Clean rebuild of the 1.0 layout, the ECO and the views, the full sign-off run with its fault entries and preservation check, and the own checks (about 45 minutes) |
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
| `flow/`, `scripts/` | Flow settings, layout scripts, own checks |
| `eco/` | The 1.0 repair round, and release 1.1: RTL and bench patches, base digests, cone plan and ECO script |
| `tools/` | Tool commands, synthesis script and versions |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Run table, run records and the recorded sign-off figures |
| `views/` | Committed hand-off views: abstract, timing models, constraints, chain description |
