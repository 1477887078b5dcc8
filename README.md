# Organettor-CCAL

Organettor-CCAL (`ccal`) is the coupler-network de-embedding calibrator of the
64T64R digital front end: one flat ASAP7 hard macro at 1,228.8 MHz with six
SRAMs and about 53,000 placed logic cells. It takes loopback captures and
coupler matrices on an AXI4-Stream input, correlates them against the PRBS
pilot, accumulates the normal equations of each group of four antenna chains
on four shared complex 18 x 18 lanes, solves them by LDL^H factorization, and
sends eight 24-bit complex responses per subband on an AXI4-Stream output.

![Routed ccal](doc/figures/ccal_routed.png)

Routed layout of release 1.2 (run 14, commit aa5823d): capture
buffers and correlation store in the west column, coupler stores facing
across a channel on the south edge, the workspace east of them, and the
empty keep-out in the southeast corner.

## Releases

| Release | Commit | Content |
|---|---|---|
| 1.2 | aa5823d | Logic power from 20.55 to 15.92 mW at 1,228.8 MHz: 152 clock gates by register group, Vt recovery after routing; new layout from synthesis, same abstract |
| 1.1 | 60d72c0 | Error interrupt masks (`irq_error_mask`, control bits 37:34), made as a functional ECO on the routed 1.0 layout; same abstract |
| 1.0 | a3945e0 | RTL frozen at 3352733 (LANES = 4), layout, hand-off views |

`rtl/`, `tb/` and the rest of the tree hold release 1.2, and `make signoff`
builds it. Release 1.1 is built by `git checkout 60d72c0` and `make
signoff` in a clean clone, which rebuilds the 1.0 layout, checks its
digests and applies the ECO from the patches in `eco/` of that commit.
Release 1.0 is built the same way at a3945e0. The release notes are
`doc/release_notes.rst`.

## Targets and results

The table below gives each target of the specification against the figure
of the full sign-off run of each release, built by `make signoff` from a
clean build folder: release 1.2 at e8a5fd1 (the same build inputs) (run 14), release 1.1 at
17d44b9 (run 11) and release 1.0 at a3945e0 (run 9), unless the row names
another source.

| Target | Limit | 1.2 (run 14) | 1.1 (run 11) | 1.0 (run 9) | Source |
|---|---|---|---|---|---|
| Logic power, workload at SS (total less SRAMs) | <= 17.4 mW (1.2) | 15.92 mW | 20.55 mW | 20.53 mW | sign-off goals, power |
| Setup, SS 0.63 V 100 C, 5% OCV, extracted | 813.8 ps, slack >= 0 | +17.7 ps, TNS 0 | +28.6 ps | +28.6 ps | sign-off slack |
| Hold, SS and FF | slack >= 0 | +9.7 ps (FF), +24.7 ps (SS) | +9.1, +27.0 ps | +9.1, +27.1 ps | sign-off slack |
| Shift mode at 10 ns | slack >= 0 | +6.79 ns setup (SS), +9.7 ps hold (FF) | +6.80 ns, +9.1 ps | pass, +9.1 ps | sign-off slack (earlier READMEs gave the reset recovery slack here, +90 ps) |
| Port budgets, skew at port registers | locked limits | pass | pass | pass | sign-off sdc, clocks |
| Slew, capacitance, fanout | Liberty and SDC | pass | pass | pass | sign-off electrical |
| Throughput at LANES = 4 | <= 480 cycles a solve | 434 | 434 | 434 | bench `test=workload` |
| Instances | about 50,000 (limit 100,000) | 44,936 synthesized, 53,431 placed logic cells | 49,073, 56,051 | 49,638, 55,918 | sign-off size; `scripts/check_floorplan.tcl` |
| Outline | 212.22 x 141.48 um | 30,024.9 um2 | same | same | sign-off goals |
| Utilization less the keep-out (spec 7.1) | 54% at the start | 56.8% final | 57.8% | 57.7% | `scripts/check_floorplan.tcl` |
| SLVT share | <= 35% of cells | 7.1% of 53,431 logic cells | 10.9% | 10.9% | `scripts/check_floorplan.tcl` |
| Static IR drop per rail | <= 2% | 1.49% VDD, 1.34% VSS (estimate) | 1.53% | 1.53% | sign-off ir |
| DRC, LVS, routing, antennas | clean | clean on sign-off's 66 windows (antennas: no ASAP7 rules) | same | same | sign-off drc, lvs, routing |
| Whole-die DRC, flow's deck | no marker | every section ended; markers only in the rules of 1.1, none fixed (run 14) | stock classes only, none fixed (run 10) | same | `make drc-full` |
| Equivalence of the final netlist | proved | to the synthesized netlist and to the RTL (556 of 35,649 points by simulation) | same | to the RTL | sign-off equiv, rtl; `make equiv-final` |
| Keep-out, pins, macros, chains, slices | as planned | pass on the placed and final layout | pass | pass | `scripts/check_floorplan.tcl` |
| Abstract | keep-out free below M8 | pass, byte-equal to 1.1's and 1.0's | byte-equal to 1.0's | pass | `make check-lef`, sign-off rebuilt |
| Timing models, SS and FF, both modes | agree with the block | pass; capture stream up to 14.7 ps pessimistic | pass, 14 ps | pass | `make check-models` |
| Register mean clock insertion, SS / FF | within 10 ps of 167.1 / 110.2 ps (1.2) | 166.2 / 107.9 ps | 167.1 / 110.2 ps | same | `make clock-tree` |
| Clock skew at the registers, SS / FF | none | 25.6 / 17.1 ps | 27.4 / 22.6 ps | 27.5 / 22.6 ps | `make clock-tree` |
| Clock cells | none | 860 SLVT buffers, 152 LVT gates | 704, 82 | 704, 82 | `make clock-tree` |
| Every clock gate closes in the workload | none | 152 of 152 | -- | -- | `make gating-sim` |
| Scan shift through every chain | 8 chains, within one flop | pass: chains 0 to 4 of 1,458, 5 to 7 of 1,457 | same | 1,458 and 7 x 1,457 | `make scan-sim-final` |
| Reset: no unknown control output, no transfer or store write in reset | four-state, both release orders | pass | pass | pass | `make reset-sim` |
| Bench, coverage, mutants | all pass, 90%, 26/30, 14/20 | pass (12 runs, locked bench), 99.2% lines and 97.1% branches, 29/30 and 17/20 | pass, 99.2% and 97.1%, 29/30 and 18/20 | pass, 99.2% and 97.0%, 29/30 and 17/20 | sign-off function checks |
| Faults of the own checks | each caught | 12 of 12 | 12 of 12 | 11 of 11 | sign-off faults |
| Committed views (abstract, models, constraints, chains) | equal to the rebuilt ones | 8 of 8 | 8 of 8 | 8 of 8 | sign-off rebuilt |

## Power

The logic power by kind of cell, from sign-off's instance power of each
release (`make power-breakdown`, runs 12 and 14), is given below. Each kind
holds its own leakage.

| Kind | 1.1 mW (cells) | 1.2 mW (cells) |
|---|---|---|
| Registers clocked at every edge | 5.152 (3,400) | 1.041 (756) |
| Gated registers | 3.469 (8,265) | 4.376 (10,909) |
| Clock trunk above the gates | 2.151 (212) | 1.099 (88) |
| Clock trees below the gates | 0.986 (486) | 1.268 (766) |
| SRAM clock buffers | 0.107 (6) | 0.109 (6) |
| Clock gates | 0.060 (82) | 0.115 (152) |
| Repair buffers | 1.444 (2,578) | 1.362 (2,587) |
| Hold buffers | 0.177 (3,778) | 0.227 (5,490) |
| Other combinational logic | 7.001 (37,244) | 6.325 (32,677) |
| Logic | 20.548 | 15.921 |
| Leakage of the logic, of it SLVT | 1.103, 0.458 | 1.082, 0.432 |

The SRAMs stand apart: sign-off adds 37.63 mW for them in both releases,
20.63 mW of clock energy that the placeholder SRAM Liberty charges on every
edge and 17.00 mW of the specification's figures for the six macros, so
its total (53.55 mW for 1.2, 58.18 mW for 1.1) counts them about twice. The
block with the SRAMs at the specification's figures alone takes 32.92 mW
(1.1: 37.55 mW). The levers and the saving that each gave are in the
specification, section 12.1, and run 13.

## Status

Release 1.2 is commit aa5823d. A clean `make signoff` at e8a5fd1 (the
same build inputs; aa5823d adds the figures that it recorded) ended in
SIGNOFF PASS (30 checks passed; frozen, antenna and levels not applicable,
and record not compared, since that run wrote the figures) in 30.7
minutes, with the power goal met (15.92 mW against at most 17.4 mW), the
lock passing on the locked 1.1 bench, all 12 fault entries caught, the
committed views equal to the rebuilt ones (the abstract byte-equal to
1.1's) and every own check passing (run 14). At aa5823d, `signoff run
signoff/ccal.toml --release` then passed on the same build (31 checks
passed, record 17 of 17), and `.ci/run` passed in a fresh clone with an
empty HOME (8 min 44 s). Later commits change only documents and run
records. `signoff/pending` is empty; `tb/pending` lists mutant 104.

Open or weak:

- Setup at SS is +17.7 ps, against +28.6 ps in 1.1, because the Vt
  recovery spends the slack above 10 ps on the paths through the cells that
  it swaps.
- Launch and capture of the critical path families are gated together, but
  their skew (30 to 35 ps with the derates) is about that of 1.1 (run 13).
- In a trial with fewer gates the register mean insertion came out 20 ps
  over 1.1's and failed the window; the cause was not isolated, so the
  window is held by `make clock-tree` on every build (run 13).
- The flow's KLayout deck over the whole die (`make drc-full`) finds
  markers on the 1.2 GDS only in the rules that it found on 1.1 and that
  sign-off counts as stock (kit cells, the supply stacks' via arrays, deck
  errors); none was fixed (runs 6, 10 and 14). Sign-off's deck, on 66 of
  the die's 330 windows a run, is the verdict.
- Mutants 96, 104 and 108 survive the bench's mutant run, and mutant 5 (a
  gate held open) is caught only by the gate monitor (`make gating-sim`);
  `tb/README.rst`, section 3.
- The Vt recovery swaps Vt only; no cell is downsized after routing, and
  the repair buffers had no lever of their own (run 13).
- Hold at FF is +9.7 ps, set by scan shift paths; the repair rounds hold
  every end to 10 ps by the flow's extraction.
- The bench predicts flags 2 and 3 and their interrupts edge by edge, but
  takes flags 0 and 1 from the block and checks only their interrupts.
- The timing models ask up to 14.7 ps (SS) and 8.8 ps (FF) more hold of
  `s_axis_tdata` than the block needs, because their timer lowers the delay
  of a cell whose two inputs switch together (integration notes,
  section 2).
- The SRAMs have typical-only timing views and no layout, so the power and
  IR drop figures are estimates, and the macros are black boxes at DRC.
- The project's equivalence proof of a netlist to the RTL lets an unknown
  of the RTL take any value, because about 10,000 datapath registers take
  no reset.
- The design is flat, so flat timing across a hierarchy does not apply.

## Building

The flow needs the installed tools that `tools/README.rst` lists (synthesis,
place and route, simulation and equivalence, with their versions and the
step each runs), OpenROAD-flow-scripts with the ASAP7 platform at
`$FLOW_HOME`, KLayout, Verilator, and the machine's `signoff` command, which
is the project's sign-off.

| Command | Result |
|---|---|
| `make ci` | The checks of every landing (about 5 minutes); `.ci/run` installs what it needs and calls it |
| `make synth floorplan place cts grt route eco recover final gds` | The layout, each stage from the saved database of the one before, redone only when its inputs change; `eco` is the routed repair round and `recover` the Vt recovery |
| `make views` | Hand-off views in `build/ccal/views/`: GDS, LEF, SS and FF Liberty of each mode, netlist, SPEF, SDC of each mode, chain description; the LEF, Liberty, SDC and chain description are also committed under `views/` |
| `make pin-table` | The pin and supply strap tables of the integration notes, from the abstract |
| `make signoff` | Clean rebuild of the layout and the views, the full sign-off run with its fault entries, and the own checks (30.7 minutes in run 14) |
| `make check-floorplan`, `scan-sim`, `reset-sim`, `equiv`, `check-lef`, `check-models`, `clock-tree`, `power-breakdown`, `gating-sim` | The project's own checks; each has a `-bad` or failing-input demonstration |
| `make path-families` | Clock arrival, skew and slack of the critical path families at SS and FF |
| `make drc-full` | The flow's KLayout deck over the whole die of the final GDS |
| `make mutant-proofs` | The equivalence proof of mutant 96, and mutants 90 and 108 shown caught |
| `make metal-release` | The release layout rebuilt in `build/metal/base` on 8 threads, whose final DEF and netlist must match `eco/release_1_3.sha256`; `make metal-digests` writes that file from a release build |
| `make metal-change metal-final METAL_EDITS=LIST` | A metal-only change on the rebuilt release (see below), ending as flow variant `metal` with its own final DEF, netlist, SPEF and GDS; `make metal-trial` runs a small trial list |
| `python3 model/gen_cases.py` | Regenerates the bench cases in `tests/cases` from the model; the nine cases that the bench reads are locked at release 1.1, and sign-off's lock check fails if they change |

The build folder is `build/`, which is not committed.

### Metal-only changes

A metal-only change connects spare cells of the 40 islands `u_spare[*]` in
place, so that only wires and vias on M1 to M7 change. It is given as one or
more edit lists, tab-separated, with `#` comments and instance names as in the
DEF. The entries are applied in order to the rebuilt release, and every
entry is checked before anything is written.

| Entry | Effect |
|---|---|
| `net NAME` | Creates a net, which must not exist |
| `connect INSTANCE PIN NET` | Connects a pin of a spare cell that is on no net (a tied input is disconnected first) |
| `disconnect INSTANCE PIN` | Disconnects a pin of a spare cell, or an output of any other cell |

Cells outside the islands keep every input, and no cell is placed, moved or
resized. Every net whose pins changed is routed again in a copy of the
layout in which all other nets are frozen as special wiring, and its wiring
is copied back. `eco/compare_nets.py` then requires the DEF entry of every
other net to be byte-equal to the release's, and the components, pins and
supply nets as well. Touched paths are timed on the router's extraction at
SS and FF, and ends under the repair margins of `flow/config.mk` get the
island's SLVT repair buffer (setup) or hold delay cell (hold) as further
entries of a second round, which is kept if it misses the margins by less.
`signoff/ccal_rehearsal.toml` signs the result off against the rebuilt
release, with `make metal-design` writing its `design.json` for the patched
copy of `rtl/` and `tb/`. `make metal-base-check-bad`, `metal-edit-bad`,
`metal-splice-bad` and `metal-compare-bad` show each check failing on a
faulty input.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, design review |
| `rtl/` | RTL, one module per file; `rtl/models` holds the SRAM simulation models |
| `model/` | Bit-exact reference model and the case generator |
| `tb/`, `tests/` | Top-level testbench (locked at release 1.1) and its pending list, model tests, generated cases, scan and reset benches, gate monitor, faults, mutant patches |
| `constraints/` | One SDC per mode |
| `flow/`, `scripts/` | Flow settings, layout scripts, own checks |
| `eco/` | The repair round and the Vt recovery on the routed layout; the metal-only change flow and the release digests |
| `tools/` | Tool commands, synthesis script and versions |
| `signoff/` | Sign-off configuration, locked limits, open items; the configuration of a metal-only change |
| `runs/` | Run table, run records and the recorded sign-off figures |
| `views/` | Committed hand-off views: abstract, timing models, constraints, chain description |
