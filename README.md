# Organettor-CCAL

Organettor-CCAL (`ccal`) is the coupler-network de-embedding calibrator of the
64T64R digital front end: one flat ASAP7 hard macro with six SRAMs and about
50,000 placed logic cells. It takes loopback captures and coupler matrices
on an AXI4-Stream input, correlates them against the PRBS pilot,
accumulates the normal equations of each group of four antenna chains on
four shared complex 18 x 18 lanes, solves them by LDL^H factorization, and
sends eight 24-bit complex responses per subband on an AXI4-Stream output.
The full-size block (212.22 x 141.48 um) is signed off at two speed grades
on one layout, 1,228.8 MHz (grade 1) and 1,351.68 MHz (grade 2). A compact
derivative (193.59 x 129.06 um, 24,984.7 um2) serves a cost-reduced chip
at grade 1, and a derivative on the kit's 256 x 32 SRAMs (15 macros), with
the outline, pins and abstract of the full size, serves chips that take
every SRAM from one family. All three have one RTL and are laid out from
it in release 1.8.

| Full size | Compact | 256 x 32 derivative |
|---|---|---|
| ![Routed ccal](doc/figures/ccal_routed.png) | ![Routed compact ccal](doc/figures/ccal_compact_routed.png) | ![Routed narrow ccal](doc/figures/ccal_narrow_routed.png) |

Routed layouts of release 1.8 at the same scale (0.265 um a pixel, run
40). Capture buffers in the west column, coupler stores facing across a
channel on the south edge with the correlation store beside them on the
compact die (in the west column on the full size), the workspace east of
them, the empty keep-out in the southeast corner, and the 40 spare-cell
islands framed in yellow. The 256 x 32 derivative has its capture and
correlation stores in a row along the north edge, each store's two slices
facing one channel, and each lane's two coupler slices facing a channel on
the south edge below the lane.

## Releases

| Release | Commit | Content |
|---|---|---|
| 1.8 | 77b6a16 | `sts_busy` held high when one set's last result beat and the next set's coupler header are transferred at one edge; reset synchronizer of three flops that assert and release at edges, with both stream handshakes registers that close one edge before the logic takes the reset, so `rst_n` reaches no output; the function of 1.6 in the tree's RTL; all three blocks laid out anew from it with every spare island free, abstracts byte-equal |
| 1.7 | 9d13670 | Derivative of the full size on fakeram7_256x32 SRAMs (15 macros), with the function of 1.6, the full size's outline, pins, supply straps and abstract (byte-equal), its own floorplan, views and digests, signed off at both grades on one layout (power and drop on stand-in configurations, `signoff/pending`); the 1.6 blocks unchanged on their digests; the metal-only mapper proves each changed register |
| 1.6 | 568dc22 | Error flags cleared by name (`error_clear`, control bits 45:42) and `sts_irq_clear` limited to the interrupt (`irq_clear_only`, bit 46), made in metal on spare cells on both outlines: 23 spares on the full size, 25 on the compact; abstracts byte-equal to 1.5's |
| 1.5 | b3cee06 | Compact derivative at 24,984.7 um2 for a cost-reduced chip at grade 1, from the RTL of 1.4: own floorplan, clock tree, spare grid, views, digests and metal-only rehearsal; the full-size block unchanged (same final DEF and netlist as 1.4) |
| 1.4 | a6813e5 | Speed grade 2 at 1,351.68 MHz beside grade 1 on one layout: constraints with the period as a variable, a sign-off configuration for each grade, synthesis and repair at grade 2, control and status cones kept at 40 ps for metal-only changes; new layout from synthesis, same function, abstract and spare islands |
| 1.3 | d7a1628 | 40 islands of spare cells (880 cells) for metal-only changes, and the scripted flow that makes such a change, rehearsed on the released layout; chains ordered within clock-gate subtrees (hold buffers 5,490 to 1,610); new layout from synthesis, same function and abstract |
| 1.2 | aa5823d | Logic power from 20.55 to 15.92 mW at 1,228.8 MHz: 152 clock gates by register group, Vt recovery after routing; new layout from synthesis, same abstract |
| 1.1 | 60d72c0 | Error interrupt masks (`irq_error_mask`, control bits 37:34), made as a functional ECO on the routed 1.0 layout; same abstract |
| 1.0 | a3945e0 | RTL frozen at 3352733 (LANES = 4), layout, hand-off views |

`rtl/` and `model/` hold the sources of the release, and the release's
bench is the locked bench `tb/ccal_tb.sv` with `eco/clear_bench.patch` and
`tb/busy_reset.patch` applied to a copy (`make bench-src`). The 256 x 32
derivative builds from a copy of `rtl/` with the wrappers of `rtl/narrow`
(`make narrow-src`). `make signoff` builds the three layouts, checks each
against its digests (`eco/full_1_8.sha256`, `eco/compact_1_8.sha256`,
`eco/narrow_1_8.sha256`) and signs all of them off. An earlier release is
built by `git checkout COMMIT` and `make signoff` in a clean clone with an
empty build folder: 1.7 at 9d13670 (which makes the 1.6 changes in metal
on the 1.5 layouts and builds the 1.7 derivative), 1.6 at 568dc22, 1.5 at
b3cee06, 1.4 at a6813e5, 1.3 at d7a1628, 1.2 at aa5823d, 1.1 at 60d72c0
(which rebuilds the 1.0 layout, checks its digests and applies the ECO
from the patches in `eco/` of that commit) and 1.0 at a3945e0. The
metal-only flow of releases 1.3 to 1.7 runs at commit f074712 (see
Building). The release notes are `doc/release_notes.rst`.

## Targets and results

The table below gives each target of the specification against the
figures of the sign-off runs of release 1.8, built by `make signoff` from
a clean build folder (run 40, and again at ec61646 in run 42 with the same
layouts and figures): the full size at both grades on one
layout, the compact derivative at grade 1 and the 256 x 32 derivative at
both grades on one layout. A row that names another source takes its
figure from there; where one figure serves both grades of a layout it
stands in the grade 1 column.

| Target | Limit | Full size, grade 1 | Full size, grade 2 | Compact, grade 1 | 256 x 32, grade 1 | 256 x 32, grade 2 | Source |
|---|---|---|---|---|---|---|---|
| Clock | 1,228.8 MHz; grade 2 1,351.68 MHz | 813.8 ps | 739.82 ps (goal `period_ns` <= 0.73982) | 813.8 ps | 813.8 ps | 739.82 ps (goal `period_ns` <= 0.73982) | sign-off goals |
| Outline | 3:2; compact at most 25,000 um2 | 212.22 x 141.48 um, 30,024.9 um2 | same | 193.59 x 129.06 um, 24,984.7 um2 (goal `die_area_um2`) | the full size's | same | sign-off goals |
| Logic power, workload at SS (total less SRAMs) | <= 17.4 mW; grade 2 <= 19.1 mW | 17.04 mW | 18.61 mW | 16.59 mW | 17.30 mW (stand-in configuration, `signoff/pending`) | 18.90 mW (stand-in) | sign-off goals, power |
| Setup, SS 0.63 V 100 C, 5% OCV, extracted | slack >= 0 | +84.6 ps | +10.7 ps | +25.1 ps | +87.5 ps | +13.5 ps | sign-off slack |
| Hold, FF and SS | slack >= 0 | +9.5 ps (FF), +22.5 ps (SS), both grades | | +9.3 ps (FF), +26.6 ps (SS) | +9.8 ps (FF), +27.1 ps (SS), both grades | | sign-off slack |
| Shift mode at 10 ns | slack >= 0 | +95.2 ps setup, +9.5 ps hold | +21.2 ps setup (grade 2's `rst_n` bound) | +74.1 ps setup, +9.3 ps hold | +94.1 ps setup, +9.8 ps hold | +20.1 ps setup (grade 2's `rst_n` bound) | sign-off slack |
| Port budgets, skew at port registers | locked limits; 40.7 ps, grade 2 37.0 ps | pass, 17.4 ps | pass, 17.4 ps of 37.0 | pass, 9.5 ps | pass, 9.7 ps | pass, 9.7 ps of 37.0 | sign-off sdc, clocks |
| Paths from `rst_n`, set and clear arcs timed | none to `s_axis_tready` or `m_axis_tvalid`; every other met | pass, the synchronizer's first flop alone | pass | pass | pass | pass | `make reset-paths` |
| Slew, capacitance, fanout | Liberty and SDC | pass | pass | pass | pass | pass | sign-off electrical |
| Throughput at LANES = 4 | <= 480 cycles a solve | 434 | 434 (bench at 739.82 ps) | 434 | 434 | 434 (bench at 739.82 ps) | bench `test=workload` |
| Instances | about 50,000 (limit 100,000) | 47,935 synthesized, 52,997 placed logic cells | same layout | 45,952 synthesized, 50,628 placed | 48,049 synthesized, 52,840 placed | same layout | sign-off size; `scripts/check_floorplan.tcl` |
| Utilization less the keep-out (spec 7.1) | full 54 +- 4%, compact 66 +- 4% at the start | 56.0% placed, 57.1% final | same | 67.5% placed, 69.1% final | 56.2% placed, 57.3% final | same | `scripts/check_floorplan.tcl` |
| SLVT share | <= 35% of cells | 15.8% of 52,997 logic cells | same | 10.0% of 50,628 | 15.3% of 52,840 | same | `scripts/check_floorplan.tcl` |
| Static IR drop per rail | <= 2% | 1.50% VDD, 1.48% VSS | 1.64%, 1.63%; with the SRAMs 10% higher at most 1.81%, 1.79% (estimate) | 1.43%, 1.28%; with the SRAMs 10% higher 1.57%, 1.40% (estimate) | 1.24% VDD, 1.03% VSS (stand-in) | 1.36%, 1.10%; with the SRAMs 10% higher 1.50%, 1.22% (estimate) | sign-off ir; `make ir-estimate` |
| DRC, LVS, routing, antennas | clean | clean on sign-off's windows (antennas: no ASAP7 rules) | same | same | clean on sign-off's windows | same | sign-off drc, lvs, routing |
| Whole-die DRC, flow's deck | no marker | markers only in 16 of the 18 stock rule classes of run 20, none fixed (run 41) | same layout | the same 16 classes (run 41) | the same 16 classes (run 41) | same layout | `make drc-full` |
| Equivalence of the final netlist | proved | to the synthesized netlist and to the RTL | same | same | to the synthesized netlist and to the derivative's RTL | same | sign-off equiv, rtl; `make equiv-final` |
| Keep-out, pins, macros, chains, slices | as planned | pass | same | pass (121-row keep-out, section 15.2 rules) | pass, 15 macros judged one by one (section 17 rules) | same | `scripts/check_floorplan.tcl` |
| Spare islands on their sites, registers near an island | every cell on its site; about 20 um (check at 25 um) | 880 cells of 40 islands, all free; farthest register 24.2 um | same | 880 cells; 22.3 um | 880 cells; 23.8 um | same | `scripts/check_floorplan.tcl` |
| Abstract | keep-out free below M8; unchanged | pass, byte-equal to 1.7's | same | pass, byte-equal to 1.7's | byte-equal to the full size's | same | `make check-lef`, `check-abstract`, sign-off rebuilt |
| Timing models, SS and FF, both modes | agree with the block | pass; they serve both grades | same | pass | pass | same | `make check-models` |
| Register mean clock insertion, SS / FF | full: within 10 ps of 166.2 / 107.9 ps; compact: SS at most 170.5 ps, spread at most 29.6 ps | 173.1 / 112.3 ps | the same tree | 170.1 / 111.7 ps (spread 25.7 / 25.5 ps) | 171.3 / 112.1 ps | the same tree | `make clock-tree` |
| Control and status cones (spec 13.4) | >= 40 ps at the layout's build grade | 124.9 ps | 50.9 ps | 70.3 ps | 122.6 ps | 48.7 ps | `make cone-slack` |
| Every clock gate closes in the workload | none | 152 of 152 | | same RTL | 152 of 152 | | `make gating-sim` |
| Scan shift through every chain | 8 chains, within one flop | pass: chains 0 and 1 of 1,469, 2 to 7 of 1,468 | same | pass, same lengths | pass, same lengths | same | `make scan-sim-final` |
| Reset: no unknown control output, no transfer or store write in reset, port closed before the logic takes the reset | four-state, the edges of interface section 6 | pass, 10 runs | | same RTL | pass, the derivative's RTL copy | | `make reset-sim` |
| `sts_busy` after every edge, set hand-over | the edges of interface section 5 | pass in every bench run | | same RTL | same | | bench `test=backpressure` and all runs |
| Bench, coverage, mutants | all pass, 90%, 26/30, 14/20 | pass (12 runs), 99.2% lines and 97.1% branches, 29/30 and 17/20 | pass at 739.82 ps | pass, same figures | pass, same figures | pass at 739.82 ps | sign-off function checks |
| Bench on the final netlist | every run passes | 11 of 11 runs | same netlist | 11 of 11 | 11 of 11 | same netlist | `make bench-netlist` |
| Mutants of the function changes | each caught | 13 of 13 (nine of 1.6, four of 1.8) | | same RTL | 13 of 13 on the derivative's RTL | | `make mutants-change` |
| Faults of the own checks | each caught | 14 of 14 (run 42) | judged in grade 1's run | 11 of 11 | 11 of 11 (run 42) | judged in grade 1's run | sign-off faults |
| Committed views | equal to the rebuilt ones | 9 of 9 (`views/`) | | 8 of 8 (`views/compact/`) | 9 of 9 (`views/narrow/`) |  | sign-off rebuilt |

## Release 1.8

Release 1.8 mends two defects of the blocks of 1.6 and 1.7.

- `sts_busy` fell for one cycle when the last result beat of one set and
  the coupler header of the next were transferred at one edge, because the
  output's busy fell after the transfer and the ingest's rose only once the
  header had set the set's stage. An accepted correct coupler header now
  counts as busy from the cycle after its transfer, and the interface
  gives the edges (section 5). The bench checks `sts_busy` after every
  edge and plays the hand-over at zero to three edges apart; it fails on
  the RTL without the new term (run 39).
- `rst_n` set the synchronizer's port hold pair asynchronously and reached
  `s_axis_tready` and `m_axis_tvalid` through a gate, a path that the
  timer does not follow through a set arc unless told to, so neither the
  flow nor sign-off timed it; on the 1.6 and 1.7 layouts it missed its
  bound by 181 to 685 ps (run 39). The synchronizer is now three ordinary
  flops, the handshakes are registers, and the port hold clears them one
  edge before the internal reset rises, so each port is closed from the
  first edge at which the logic behind it takes the reset (interface,
  section 6; specification, section 6.2). `make reset-paths` times every
  path from `rst_n` with the set and clear arcs enabled and fails if it
  reaches either handshake.

Both are RTL changes, so the three blocks are laid out anew from the
tree's RTL, which now also holds the function of 1.6. The abstracts,
outlines, pins and supply straps are unchanged, every spare island is
free, and a chip takes every other view again (release notes, section
1.2). The compact's tree balance speeds up cells 2 ps late where it took
5 ps, which keeps its register mean insertion under its ceiling
(`flow/outline_compact.mk`).

## Compact derivative

The derivative is `ccal` at a compact outline for a chip with a slot of
25,000 um2 (specification, section 15): the same RTL, bench, chains and
spare islands, the same keep-out square, pins on the same edges in the same
order and the same supply rules, at grade 1 only. `make OUTLINE=compact`
selects its settings (`flow/outline_compact.mk`) for every stage, check
and view, and it builds in `build/ccal_compact`. Two
floorplans were compared at placement and global routing (run 22):

| Arrangement | Coupler read wiring, longest | Workspace feedback, longest | Lane bins, peak density | Congestion, tracks over capacity | Register mean insertion, SS | Kept |
|---|---|---|---|---|---|---|
| `south`: coupler pair on the south edge, `u_corr` beside it, lanes in the band above and down both sides | 26.0 um | 30.4 um | 0.950 | 1,792 | 162.9 ps | yes |
| `north`: coupler pair on the north edge, lanes along the south edge | 10.2 um | 9.6 um | 0.918 | 1,176 | 190.4 ps | no, 20 ps over the bound |

The families' setup was within a few ps between the two and both routed
without a violation. The tree builder's own tree on `south` missed the
spread bound (33 ps), so the derivative's tree is balanced by cell swaps
on the gates, the buffers below them and the leaves, and the gates of the
small critical families share a leaf buffer with their launch (run 23).
With that, the lane operand family's capture arrives 10.3 ps before its
launch once the shared path is counted, against 25.4 ps on the full size.
The spare islands are aimed at the register field and the lanes' band
ends 10 um short of the east edge, which took the farthest register from
28.9 to 20.9 um (DR-60).

## Speed grades

Grade 2 runs the block at 1,351.68 MHz (739.82 ps, eleven times the sample
rate) on the layout of grade 1. The constraints read the period from
`CCAL_PERIOD` and default to grade 1; the layout is built at grade 2,
which binds setup, and `signoff/ccal.toml` and `signoff/ccal_grade2.toml`
sign the one layout off at each grade (specification, section 14). The
levers of the plan were measured on grade 2 timing, with `make
path-families` at both grades (run 18). The gain is on the worst setup
slack of the critical families at SS on the flow's extraction.

| Lever | Gain at grade 2 | Cost | Kept |
|---|---|---|---|
| Vt and drive: synthesis and every repair at 739.82 ps, SLVT chosen by the repair, Vt recovery on grade 2 timing keeping 20 ps | from -43 to -63 ps (1.3's layout at grade 2) to +20 to +77 ps in trial 0, 64 to 135 ps a family; +15.5 to +81.3 ps on sign-off's extraction of the release | 1,695 more synthesized cells, cell area +1.9%, SLVT 8.0% to 15.2%, logic power at grade 1 +0.88 mW | yes |
| Clock: root buffer scripted at the sinks' centroid | -5.4 ps at the clock tree | the tree builder added a root of its own above it | no |
| Clock: tree builder's useful skew (20 ps) | none, the build was unchanged | none | no |
| Clock: root buffer scripted under the clk pin | -2 to +23 ps | mean insertion 190.5 ps at SS, 14 ps outside the window | no |
| Placement: coupler-store reads, workspace feedback, lane columns | not tried, grade 2 had closed | | no |
| RTL within stages | not tried, grade 2 had closed | | no |

The control, status and interrupt cones and the `sts_*` paths keep 40 ps
of setup at grade 2 for metal-only changes: the repairs after the tree and
after global routing add that margin to their paths, the routed round
repairs a cone under it, and the Vt recovery fails when a cone ends under
it. Grade 1 takes the same layout with its own constraints
(`views/ccal_func.sdc`), grade 2 with `views/ccal_func_grade2.sdc`; the
timing models serve both.

## Spare cells

The block holds 40 islands `u_spare[0]` to `u_spare[39]` of
`ccal_spare_island`, each with two scan flops on the ungated clock tree,
four NAND2 and four NOR2 (one of each at the larger drive), two inverters,
two AOI22 (one larger), two OAI22, an XOR2, an XNOR2, an SLVT repair buffer,
a hold delay cell and its own tie cells (specification, section 13). A
script places and fixes them before global placement on a grid of 24 by 20
um, and the floorplan check fails if one leaves its site. Every island
of the 1.8 layouts is free. The metal-only flow that connects them
(`make metal-release metal-map metal-change metal-final`, signed off by
`signoff/ccal_rehearsal*.toml`) made release 1.6 on both 1.5 layouts
(runs 27 and 28) and was rehearsed on 1.4, the compact and the 256 x 32
derivative (runs 21, 25 and 36); it runs at commit f074712 (see
Building).

The whole-die deck's LIG.LISD.S.7 and V0.S.1 markers inside the islands
all lie within the islands' tie cells, 4 and 1 on each `TIEHIx1` and
`TIELOx1` wherever it stands, as on every tie cell outside them (`make
drc-pairs`, run 20); no arrangement of the island changes them.

## Power

The logic power by kind of cell, from sign-off's instance power at the
workload (`make power-breakdown`, run 40), is given below. Each kind
holds its own leakage.

| Kind | Full size, grade 1 mW (cells) | Full size, grade 2 mW | Compact, grade 1 mW (cells) |
|---|---|---|---|
| Registers clocked at every edge | 1.158 (837) | 1.271 | 1.132 (837) |
| Gated registers | 4.330 (10,909) | 4.728 | 4.221 (10,909) |
| Clock trunk above the gates | 1.350 (143) | 1.483 | 1.490 (113) |
| Clock trees below the gates | 1.152 (711) | 1.246 | 1.519 (993) |
| SRAM clock buffers | 0.109 (6) | 0.119 | 0.110 (6) |
| Clock gates | 0.119 (152) | 0.131 | 0.170 (152) |
| Repair buffers | 1.434 (3,019) | 1.568 | 1.483 (2,686) |
| Hold buffers | 0.163 (1,810) | 0.178 | 0.147 (1,530) |
| Other combinational logic | 7.222 (35,410) | 7.890 | 6.320 (33,402) |
| Logic | 17.038 | 18.615 | 16.593 |
| Leakage of the logic | 1.269 | 1.269 | 1.215 |

The compact derivative, built at grade 1, takes 0.45 mW less than the
full size at grade 1: less combinational logic, since grade 1 needs less
SLVT (10.0 % against 15.8 %), against a larger tree below the gates from
the balance of section 15.4 of the specification. Grade 2 costs 1.58 mW
over grade 1 on the same layout, 9.3 % for a clock 10 % faster, since
leakage does not scale with the clock. Release 1.8's full size takes
0.31 mW more than 1.7's at grade 1 (16.73 mW), mostly in combinational
logic and the trunk. The SRAMs stand apart: sign-off adds 37.63 mW for
them at grade 1 (39.62 mW at grade 2), the Liberty clock energy of the
placeholder SRAMs on every edge and 17.00 mW of the specification's
figures, so its totals (54.67 and 58.23 mW) count them about twice.

## Status

Release 1.8 is commit 77b6a16. A clean `make signoff SIGNOFF_ARGS=--record`
in a fresh clone at 8db37c3 wrote the bench copy, laid the three outlines
out side by side from an empty build folder, matched each layout to its
digests and ran the seven configurations two at a time and every own
check (run 40). `signoff run ... --release` then passed on that build at
77b6a16 for `signoff/ccal.toml` (31 passed), `ccal_grade2.toml` (29) and
`ccal_compact.toml` (31).

Later commits change no layout input. At ec61646, which proves a layout's
netlist through the synthesized netlist in the project's own equivalence
check, `make signoff SIGNOFF_ARGS=--record` ran again in a fresh clone from
an empty build folder and exited 0 after 110.8 minutes (run 42). Each
layout matched its digests, and `--record` wrote the same figures as run
40. `signoff/ccal.toml` (30 passed, faults 14 of 14), `ccal_grade2.toml`
(28) and `ccal_compact.toml` (30, faults 11 of 11) ended in SIGNOFF PASS
with the lock passing. Every own check of the three outlines passed, and
so did the model tests, the bench and the thirteen mutants of the
function changes.

The 256 x 32 derivative is not signed off. `signoff/ccal_narrow.toml`
(27 passed, faults 11 of 11) and `ccal_narrow_grade2.toml` (25 passed)
end in SIGNOFF OPEN on the locked macro power table alone, which names
256 x 64 and 256 x 128 macros that the derivative does not hold
(`power.macro_mw: fakeram_256x128 must be a macro of the layout`).
Sign-off 1.6d, tried again in run 42, stops the same way. These items
stand open as `tool:` rows in `signoff/pending`, and
`signoff/ccal_narrow_supply.toml` and `ccal_narrow_supply_grade2.toml`
stand in for them (drop at most 1.36 %, logic power 17.30 and 18.90 mW).

After that run, each outline's fault on a changed final gate names the
synthesized netlist among its needs (eead13a), since sign-off's copies of
the project may leave it out, and each job of the equivalence check has
15 minutes and is run once more if it ends undecided (b814ae5), since one
job once searched for 40 minutes on inputs that it proves in 9 s (run
42). On that build the compact's faults (11 of 11) and the derivative's
(11 of 11, again at b814ae5) passed, and the full size's (14 of 14) at
451186c.

`.ci/run` passed in a fresh clone at 8fe297f with an empty HOME in 9.9
minutes (594 s), alone on the machine, and at ec61646 in 628 s (run 42).

Open or weak:

- The 256 x 32 derivative: not signed off on the locked macro power table
  (tool rows above). Its logic power at the workload is 17.30 mW of 17.4
  and 18.90 mW of 19.1 on the stand-ins, within 0.2 mW of the bars.
- The metal-only flow is not carried over to the 1.8 layouts: its base
  digests are those of 1.4, 1.5 and 1.7 and its rehearsal patches were
  written for the RTL before 1.8, so a change in metal on a 1.8 layout
  first needs both (specification, section 18.5). Three of its scripts
  mishandle net names with brackets or `$`, and its short-run loop may
  stop unconverged (runs 33 and 36); they are not fixed.
- Grade 2's setup margin on the full size is +10.7 ps at SS, 5.1 ps less
  than on 1.7, and the derivative's +13.5 ps. Vt and drive closed them; no
  clock lever was kept (run 18).
- The compact's register mean insertion is 170.05 ps at SS, 0.45 ps under
  its ceiling of 170.5 ps, after the tree balance was given a late margin
  of 2 ps (run 40); the tree builder puts 37 of its 152 gates at the fifth
  level.
- The full size's drop at grade 2 is 1.64 % on VDD (1.44 % on 1.7), 1.81 %
  with the SRAMs 10 % higher (an estimate).
- The path from the `rst_n` pin to the synchronizer's first flop takes the
  port budget of 450 ps from the clock's arrival, which leaves about 21 ps
  at grade 2 on the full size (run 39).
- At power-up the stream handshakes are unknown until the third edge that
  samples `rst_n` low (interface, section 6), which the chip's neighbours
  must allow for.
- The stall bound of interface section 4 rests on measurements with a
  scratch bench that is not in the repository (run 39); the locked bench's
  `backpressure` run still checks 300 cycles after its own 1,500-cycle
  stall, which the interface no longer promises in general, and passes.
- The locked bench of 1.1 no longer passes on its own: its reset checks are
  the old rule, so the release's bench applies `tb/busy_reset.patch`.
- The farthest register from a spare island is 24.2 um on the full size,
  against about 20 um planned; the check is at 25 um.
- Hold at FF is +9.5 ps on the full size at both grades, and flat timing
  of the block in a chip loses 4 to 6 ps of it (integration notes,
  section 4).
- The project's equivalence check proves a layout's netlist against the
  synthesized netlist and that netlist against the RTL. Against the RTL
  directly, the checker gives no answer on the derivative's placed and
  final netlists, or on its synthesized netlist once the scan flops stand
  in for the plain ones, and why it does answer on the full size's and
  the compact's is not known (run 42). On 4 threads it gave no answer on
  the 1.3 final netlist, so the check runs on 8. The job of the
  derivative's synthesized netlist, proved in 8 to 10 s in every other
  run, once searched for 40 minutes on the same inputs, for a reason not
  found; an undecided job is now run a second time.
- The flow's KLayout deck over the whole die finds markers only in rule
  classes that sign-off counts as stock (kit cells, the supply stacks' via
  arrays, deck errors): 16 of the 18 classes on each 1.8 layout (run 41);
  the tie cells carry 4 LIG.LISD.S.7 and 1 V0.S.1 markers each, and none
  was fixed. Sign-off's deck, on its windows, is the verdict.
- Mutants 96, 104 and 108 survive the bench's mutant run, and mutant 4 (a
  gate held open) is caught only by the gate monitor (`make gating-sim`);
  `tb/README.rst`, section 3. Mutant 104 stands in `signoff/pending`.
- The timing models ask up to 15 ps (SS) more hold of `s_axis_tdata` than
  the block needs (integration notes, section 2).
- The SRAMs have typical-only timing views and no layout, so the power and
  IR drop figures are estimates, and the macros are black boxes at DRC.
  Grade 2's SRAM power is not known; `make ir-estimate` bounds the drop
  with 10 % more.
- The project's equivalence proof of a netlist to the RTL lets an unknown
  of the RTL take any value, because about 10,000 datapath registers take
  no reset.
- The design is flat, so flat timing across a hierarchy does not apply.

## Building

The flow needs the installed tools that `tools/README.rst` lists (synthesis,
place and route, simulation and equivalence, with their versions and the
step each runs), OpenROAD-flow-scripts with the ASAP7 platform at
`$FLOW_HOME`, KLayout, Verilator, and the machine's `signoff` command, which
is the project's sign-off. The distribution packages that the checks need
besides (pytest for the model's tests, make, patch, rsync) are installed by
`make packages` (`scripts/packages.sh`, which `.ci/run` also calls); `make
signoff` stops at its start when one is missing.

Every target takes `OUTLINE=full` (the default), `OUTLINE=compact` or
`OUTLINE=narrow` (the 256 x 32 derivative), which selects the outline's
settings file and build folder (`build/ccal`, `build/ccal_compact`,
`build/ccal_narrow`).

| Command | Result |
|---|---|
| `make ci` | The checks of every landing in three groups side by side on 8, 4 and 3 threads: the full size through placement with its early sign-off at both grades and its floorplan, scan, reset, reset path, gating and equivalence checks with their failing inputs; the compact outline and then the 256 x 32 derivative through placement, each with its early sign-off and floorplan checks (the derivative's with its failing inputs); the model tests, the bench, coverage and mutants at both grades, and the mutants of the function changes in the project's simulator; `.ci/run` installs what it needs and calls it |
| `make synth floorplan place cts grt route eco recover final gds` | The layout, each stage from the saved database of the one before, redone only when its inputs change; `eco` is the routed repair round and `recover` the Vt recovery |
| `make views` | Hand-off views in the build folder's `views/`: GDS, LEF, SS and FF Liberty of each mode, netlist, SPEF, SDC of each mode, chain description; the LEF, Liberty, SDC and chain description are also committed under `views/` (full size), `views/compact/` and `views/narrow/` |
| `make pin-table` | The pin and supply strap tables of the integration notes, from the abstract |
| `make signoff` | The release from clean build folders: the bench copy, then the three layouts side by side (`make release-build`: the layout with its views, the digests of `eco/*_1_8.sha256`, the design files); the seven configurations (`signoff/ccal.toml`, `ccal_grade2.toml`, `ccal_compact.toml`, `ccal_narrow.toml`, `ccal_narrow_grade2.toml` and the derivative's two stand-in power and drop configurations), at most two at a time, each in its own folder under `build/signoff`; then each outline's own checks with the bench on its final netlist, and the model tests, the bench and the mutants of the function changes on the full size's RTL; `make release-digests` writes an outline's digests from its build |
| `make bench-src`, `design-files`, `bench`, `bench-netlist`, `mutants-change`, `model-tests` | The bench copy (`tb/ccal_tb.sv` with `eco/clear_bench.patch` and `tb/busy_reset.patch`); the outline's sign-off design files naming it; every bench run on the outline's RTL or final netlist at 434 cycles a solve; the thirteen mutants of releases 1.6 and 1.8, each of which must fail its runs; the model's tests |
| `make check-floorplan`, `scan-sim`, `reset-sim`, `reset-paths`, `equiv`, `check-lef`, `check-models`, `clock-tree`, `cone-slack`, `power-breakdown`, `ir-estimate`, `gating-sim`, `hold-buffers` | The project's own checks, against the outline's own figures; each has a `-bad` or failing-input demonstration, and `check-outline-bad` shows the outline settings' faults |
| `make sram-nets` | Each store on several macros: its shared address, enable and write nets reach its own slices alone and meet setup at the outline's fastest grade |
| `make check-narrow-bad`, `check-abstract` | The derivative's floorplan check failing on a slice off its strap, a slice turned and a slice removed; the derivative's abstract against the full size's |
| `make path-families` | Clock arrival, skew, shared-path credit and slack of the critical path families at SS and FF, at each grade of the outline |
| `make trial-picture` | The placed layout with the global router's congested cells and the sliced registers, for floorplan trials |
| `make recover-bad` | The Vt recovery stopping when the control and status cones end under their margin |
| `make slack-before-recovery` | Sign-off's setup slack at grade 2 on the routed layout before the Vt recovery stage |
| `make drc-full` | The flow's KLayout deck over the whole die of the final GDS |
| `make drc-pairs` | The cells and row neighbours at the markers of `make drc-full` (LIG.LISD.S.7 and V0.S.1 unless `DRC_PAIRS_RULES` names others), by master, pair and gap, inside the spare islands and outside; `drc-pairs-bad` is its failing-input demonstration |
| `make mutant-proofs` | The equivalence proof of mutant 96, and mutants 90 and 108 shown caught |
| `python3 model/gen_cases.py` | Regenerates the bench cases in `tests/cases` from the model; the nine cases that the bench reads are locked at release 1.1, and sign-off's lock check fails if they change |

The build folder is `build/`, which is not committed.

### Metal-only changes

The metal-only flow of releases 1.3 to 1.7 (`eco/metal*.mk`, `eco/metal_*.tcl`,
`eco/spare_map.py`, the patches and settings of release 1.6 and of the
rehearsals, `signoff/ccal_clear*.toml` and `signoff/*rehearsal*.toml`)
stays in the tree but is not part of the build or CI of 1.8: it runs at
commit f074712, where `make signoff` makes the 1.6 changes on the 1.5
layouts. It takes its base layouts from the digests of 1.4 and 1.5, and
its rehearsal patches were written against the RTL before 1.8, so a
change on a 1.8 layout first needs the outline's 1.8 digests and patches
rebased onto the tree (listed open). The spare islands of every 1.8
layout are free.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, design review |
| `rtl/` | RTL, one module per file; `rtl/models` holds the SRAM simulation models |
| `model/` | Bit-exact reference model and the case generator |
| `tb/`, `tests/` | Top-level testbench (locked at release 1.1; the release's bench applies `eco/clear_bench.patch` and `tb/busy_reset.patch` to a copy) and its pending list, model tests, generated cases, scan and reset benches, gate monitor, faults, mutant patches |
| `constraints/` | One SDC per mode |
| `flow/`, `scripts/` | Flow settings, layout scripts, own checks |
| `eco/` | The repair round and the Vt recovery on the routed layout; the release digests; the metal-only change flow with the patches and settings of release 1.6 and of the rehearsals, which run at commit f074712 |
| `tools/` | Tool commands, synthesis script and versions |
| `signoff/` | Sign-off configurations, locked limits, open items; the configurations of the 1.6 change and the rehearsals, which run at commit f074712 |
| `runs/` | Run table, run records and the recorded sign-off figures |
| `views/` | Committed hand-off views: abstract, timing models, constraints, chain description |
