# Organettor-CCAL

Organettor-CCAL (`ccal`) is the coupler-network de-embedding calibrator of the
64T64R digital front end: one flat ASAP7 hard macro at 1,228.8 MHz with six
SRAMs and about 50,000 placed logic cells. It takes loopback captures and
coupler matrices on an AXI4-Stream input, correlates them against the PRBS
pilot, accumulates the normal equations of each group of four antenna chains
on four shared complex 18 x 18 lanes, solves them by LDL^H factorization, and
sends eight 24-bit complex responses per subband on an AXI4-Stream output.

![Routed ccal](doc/figures/ccal_routed.png)

Routed layout of release 1.3 (run 16, commit d7a1628): capture buffers and
correlation store in the west column, coupler stores facing across a
channel on the south edge, the workspace east of them, the empty keep-out
in the southeast corner, and the 40 spare-cell islands framed in yellow.

## Releases

| Release | Commit | Content |
|---|---|---|
| 1.3 | d7a1628 | 40 islands of spare cells (880 cells) for metal-only changes, and the scripted flow that makes such a change, rehearsed on the released layout; chains ordered within clock-gate subtrees (hold buffers 5,490 to 1,610); new layout from synthesis, same function and abstract |
| 1.2 | aa5823d | Logic power from 20.55 to 15.92 mW at 1,228.8 MHz: 152 clock gates by register group, Vt recovery after routing; new layout from synthesis, same abstract |
| 1.1 | 60d72c0 | Error interrupt masks (`irq_error_mask`, control bits 37:34), made as a functional ECO on the routed 1.0 layout; same abstract |
| 1.0 | a3945e0 | RTL frozen at 3352733 (LANES = 4), layout, hand-off views |

`rtl/`, `tb/` and the rest of the tree hold release 1.3, and `make signoff`
builds it. An earlier release is built by `git checkout COMMIT` and `make
signoff` in a clean clone with an empty build folder: 1.2 at aa5823d, 1.1
at 60d72c0 (which rebuilds the 1.0 layout, checks its digests and applies
the ECO from the patches in `eco/` of that commit) and 1.0 at a3945e0. The
release notes are `doc/release_notes.rst`.

## Targets and results

The table below gives each target of the specification against the figure
of the full sign-off run of each release, built by `make signoff` from a
clean build folder: release 1.3 at c819070 (the same build inputs as
d7a1628, run 16), release 1.2 at e8a5fd1 (run 14) and release 1.1 at 17d44b9
(run 11), unless the row names another source.

| Target | Limit | 1.3 (run 16) | 1.2 (run 14) | 1.1 (run 11) | Source |
|---|---|---|---|---|---|
| Logic power, workload at SS (total less SRAMs) | <= 17.4 mW (from 1.2) | 15.84 mW | 15.92 mW | 20.55 mW | sign-off goals, power |
| Setup, SS 0.63 V 100 C, 5% OCV, extracted | 813.8 ps, slack >= 0 | +14.7 ps, TNS 0 | +17.7 ps | +28.6 ps | sign-off slack |
| Hold, FF and SS | slack >= 0 | +7.3 ps (FF), +21.3 ps (SS) | +9.7, +24.7 ps | +9.1, +27.0 ps | sign-off slack |
| Shift mode at 10 ns | slack >= 0 | +76.9 ps setup (SS, the `rst_n` recovery bound of one functional period), +7.3 ps hold (FF) | +6.79 ns (worst scan path), +9.7 ps | +6.80 ns, +9.1 ps | sign-off slack |
| Port budgets, skew at port registers | locked limits | pass | pass | pass | sign-off sdc, clocks |
| Slew, capacitance, fanout | Liberty and SDC | pass | pass | pass | sign-off electrical |
| Throughput at LANES = 4 | <= 480 cycles a solve | 434 | 434 | 434 | bench `test=workload` |
| Instances | about 50,000 (limit 100,000) | 45,550 synthesized, 50,386 placed logic cells | 44,936, 53,431 | 49,073, 56,051 | sign-off size; `scripts/check_floorplan.tcl` |
| Outline | 212.22 x 141.48 um | 30,024.9 um2 | same | same | sign-off goals |
| Utilization less the keep-out (spec 7.1) | 54% at the start | 56.1% final | 56.8% | 57.8% | `scripts/check_floorplan.tcl` |
| SLVT share | <= 35% of cells | 8.0% of 50,386 logic cells | 7.1% | 10.9% | `scripts/check_floorplan.tcl` |
| Static IR drop per rail | <= 2% | 1.05% VDD, 1.32% VSS (estimate) | 1.49%, 1.34% | 1.53% | sign-off ir |
| DRC, LVS, routing, antennas | clean | clean on sign-off's 66 windows (antennas: no ASAP7 rules) | same | same | sign-off drc, lvs, routing |
| Whole-die DRC, flow's deck | no marker | every section ended; markers only in the rules of 1.1, none fixed (run 16) | same (run 14) | stock classes only (run 10) | `make drc-full` |
| Equivalence of the final netlist | proved | to the synthesized netlist and to the RTL (556 of 35,678 points by simulation) | same | same | sign-off equiv, rtl; `make equiv-final` |
| Keep-out, pins, macros, chains, slices | as planned | pass on the placed and final layout | pass | pass | `scripts/check_floorplan.tcl` |
| Spare islands on their sites, registers near an island | every cell on its site; about 20 um (check at 25 um) | 880 cells of 40 islands; farthest register 22.8 um | -- | -- | `scripts/check_floorplan.tcl` |
| Abstract | keep-out free below M8 | pass, byte-equal to 1.2's, 1.1's and 1.0's | byte-equal | byte-equal | `make check-lef`, sign-off rebuilt |
| Timing models, SS and FF, both modes | agree with the block | pass, 325 figures each | pass | pass | `make check-models` |
| Register mean clock insertion, SS / FF | within 10 ps of 166.2 / 107.9 ps (1.3) | 172.9 / 111.9 ps | 166.2 / 107.9 ps | 167.1 / 110.2 ps | `make clock-tree` |
| Clock cells | none | 891 SLVT buffers, 152 LVT gates | 860, 152 | 704, 82 | `make clock-tree` |
| Hold buffers | none | 1,610 (429 for shift) | 5,490 | 3,778 | `make hold-buffers`, `make power-breakdown` |
| Vt recovery: cones kept at 40 ps (spec 13.4) | >= 40 ps or as before | 45.3 ps before and after | -- | -- | recovery log |
| Every clock gate closes in the workload | none | 152 of 152 | 152 of 152 | -- | `make gating-sim` |
| Scan shift through every chain | 8 chains, within one flop | pass: chains 0 to 4 of 1,468, 5 to 7 of 1,467 | 1,458 and 1,457 | same | `make scan-sim-final` |
| Reset: no unknown control output, no transfer or store write in reset | four-state, both release orders | pass | pass | pass | `make reset-sim` |
| Bench, coverage, mutants | all pass, 90%, 26/30, 14/20 | pass (12 runs, locked bench), 99.2% lines and 97.1% branches, 29/30 and 17/20 | pass, 99.2% and 97.1%, 29/30 and 17/20 | pass, 29/30 and 18/20 | sign-off function checks |
| Faults of the own checks | each caught | 13 of 13 | 12 of 12 | 12 of 12 | sign-off faults |
| Committed views (abstract, models, constraints, chains) | equal to the rebuilt ones | 8 of 8 | 8 of 8 | 8 of 8 | sign-off rebuilt |
| Metal-only change rehearsed (spec 13.6) | passes its sign-off with base layers frozen | SIGNOFF PASS, 29 passed: 19 spares, 41 nets rerouted, 0 cells added, removed, moved or resized, every other net byte-equal | -- | -- | `signoff/ccal_rehearsal.toml`, run 17 |

## Spare cells

Release 1.3 holds 40 islands `u_spare[0]` to `u_spare[39]` of
`ccal_spare_island`, each with two scan flops on the ungated clock tree,
four NAND2 and four NOR2 (one of each at the larger drive), two inverters,
two AOI22 (one larger), two OAI22, an XOR2, an XNOR2, an SLVT repair buffer,
a hold delay cell and its own tie cells (specification, section 13). A
script places and fixes them before global placement on a grid of 24 by 20
um, and the floorplan check fails if one leaves its site. A metal-only
change is made by `make metal-release metal-map metal-change metal-final`
and signed off by `signoff/ccal_rehearsal.toml` (see Building). The
rehearsal, four control flops with their load enable and reset, a mask
and a changed `irq_q` on the `sts_irq` path, took 19 spares and rerouted
41 nets with every other net byte-equal to the release (run 17).

## Power

The logic power by kind of cell, from sign-off's instance power of each
release (`make power-breakdown`, runs 14 and 16), is given below. Each kind
holds its own leakage.

| Kind | 1.2 mW (cells) | 1.3 mW (cells) |
|---|---|---|
| Registers clocked at every edge | 1.041 (756) | 1.132 (836) |
| Gated registers | 4.376 (10,909) | 4.393 (10,909) |
| Clock trunk above the gates | 1.099 (88) | 1.132 (107) |
| Clock trees below the gates | 1.268 (766) | 1.158 (778) |
| SRAM clock buffers | 0.109 (6) | 0.109 (6) |
| Clock gates | 0.115 (152) | 0.120 (152) |
| Repair buffers | 1.362 (2,587) | 1.355 (2,679) |
| Hold buffers | 0.227 (5,490) | 0.142 (1,610) |
| Other combinational logic | 6.325 (32,677) | 6.304 (33,309) |
| Logic | 15.921 | 15.844 |
| Leakage of the logic, of it SLVT | 1.082, 0.432 | 1.049, 0.421 |

The 80 spare flops are among the registers clocked at every edge, and the
other spare cells sit in the combinational row with their leakage. The
SRAMs stand apart: sign-off adds 37.63 mW for them, 20.63 mW of clock
energy that the placeholder SRAM Liberty charges on every edge and 17.00 mW
of the specification's figures for the six macros, so its total (53.48 mW
for 1.3) counts them about twice. The block with the SRAMs at the
specification's figures alone takes 32.84 mW (1.2: 32.92 mW).

## Status

Release 1.3 is commit d7a1628. A clean `make signoff` at c819070 (the same
build inputs; d7a1628 adds the figures that it recorded) ended in SIGNOFF
PASS (30 checks passed; frozen, antenna and levels not applicable, and
record not compared, since that run wrote the figures) in 36.8 minutes
(the sign-off run of the rehearsal ran beside it for its first 15
minutes), with the power goal met (15.84 mW against at most 17.4 mW), the
lock passing on the locked 1.1 bench, all 13 fault entries caught, the
committed views equal to the rebuilt ones (the abstract byte-equal to
1.2's) and every own check passing (run 16). At d7a1628, `signoff run
signoff/ccal.toml --release` then passed on the same build (31 checks
passed, record 17 of 17), and `.ci/run` passed in a fresh clone with an
empty HOME (5 min 39 s). The rehearsal's configuration
(`signoff/ccal_rehearsal.toml`) ended in SIGNOFF PASS with `--record` on
the rebuilt release (run 17). Later commits change only documents and run
records. `signoff/pending` is empty; `tb/pending` lists mutant 104.

Sign-off's setup slack on the release layout before the Vt recovery stage
is +14.675 ps and after it +14.677 ps (`make slack-before-recovery`, run
16). The recovery, which keeps 20 ps from this release, cost nothing,
and the 13.9 ps lost since 1.1 (+28.6 ps) were all lost before it, in the
gated clock tree and the placement of 1.2 and 1.3. On release 1.2 the same
measure gave +19.1 ps before and +17.7 ps after (run 15).

Open or weak:

- Setup at SS is +14.7 ps and hold at FF +7.3 ps, against +17.7 and +9.7
  ps in 1.2 and +28.6 and +9.1 ps in 1.1. The worst family (lane operand to
  multiplier) loses most of its margin in the gated tree: the skew between
  the two gates' subtrees was -15.6 ps with derates on a trial, and a delay
  buffer on the capture gate gave 6 ps that the recovery then took back
  (run 15). DR-39's skew stays open.
- The register mean insertion moved by up to 22 ps between forms of the
  chain order with the same links, because the tree builder sometimes
  puts the root buffer at the clock pin with a fanout of one; the release
  is 6.7 ps over 1.2's at SS, inside the window, and no setting holds the
  root's shape yet (run 15).
- The registers' clock arrivals spread over 37.2 ps at SS (29.0 ps at FF),
  against 25.6 ps in 1.2; sign-off's skew and port checks pass.
- Repair of a metal-only change with spare buffers is weak: the SLVT buffer
  helps only in the island of the gate that it serves, and a setup repair
  on a trial made setup worse. Hold misses on scan paths through a
  rerouted net have no spare pin and are only reported. The rehearsal
  needed no repair (run 17).
- The project's own equivalence script gave no answer on an edited trial
  netlist and was not run on the rehearsal; sign-off's equiv and rtl passed
  on it (run 17).
- The metal edit's guards against moved or resized cells and the stop on a
  negative touched slack have not been seen to fail, since no edit entry
  can cause them.
- The flow's KLayout deck over the whole die (`make drc-full`) finds
  markers on the 1.3 GDS only in the rules that it found on 1.1 and that
  sign-off counts as stock (kit cells, the supply stacks' via arrays, deck
  errors); two cell-level rules have more markers, many inside the spare
  islands, and none was fixed (runs 6, 10 and 16). Sign-off's deck, on 66
  of the die's 330 windows a run, is the verdict.
- Mutants 96, 104 and 108 survive the bench's mutant run, and mutant 5 (a
  gate held open) is caught only by the gate monitor (`make gating-sim`);
  `tb/README.rst`, section 3.
- The Vt recovery swaps Vt only; no cell is downsized after routing.
- The bench predicts flags 2 and 3 and their interrupts edge by edge, but
  takes flags 0 and 1 from the block and checks only their interrupts.
- The timing models ask up to 15 ps (SS) more hold of `s_axis_tdata` than
  the block needs, because their timer lowers the delay of a cell whose two
  inputs switch together (integration notes, section 2).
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
| `make signoff` | Clean rebuild of the layout and the views, the full sign-off run with its fault entries, and the own checks (36.8 minutes in run 16) |
| `make check-floorplan`, `scan-sim`, `reset-sim`, `equiv`, `check-lef`, `check-models`, `clock-tree`, `power-breakdown`, `gating-sim`, `hold-buffers` | The project's own checks; each has a `-bad` or failing-input demonstration |
| `make path-families` | Clock arrival, skew and slack of the critical path families at SS and FF |
| `make slack-before-recovery` | Sign-off's setup slack on the routed layout before the Vt recovery stage |
| `make drc-full` | The flow's KLayout deck over the whole die of the final GDS |
| `make drc-pairs` | The cells and row neighbours at the markers of `make drc-full` (LIG.LISD.S.7 and V0.S.1 unless `DRC_PAIRS_RULES` names others), by master, pair and gap, inside the spare islands and outside; `drc-pairs-bad` is its failing-input demonstration |
| `make mutant-proofs` | The equivalence proof of mutant 96, and mutants 90 and 108 shown caught |
| `make metal-release` | The release layout rebuilt in `build/metal/base` on 8 threads, whose final DEF and netlist must match `eco/release_1_3.sha256`; `make metal-digests` writes that file from a release build |
| `make metal-map` | The logic side of a metal-only change: the patches of `eco/` on a copy of `rtl/` and `tb/`, synthesis, changed cones, spares chosen and the edit list; `metal-bench` runs the bench on the patched RTL |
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
| `connect INSTANCE PIN NET` | Connects a pin of a spare cell that is on no net (a tied input is disconnected first), or an input of another cell that the same list disconnected |
| `disconnect INSTANCE PIN` | Disconnects a pin of a spare cell, or a pin of any other cell; an input must then be connected again |

Cells outside the islands keep their inputs on a driven net, and no cell
is placed, moved or resized. Every net whose pins changed is routed again in a copy of the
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
