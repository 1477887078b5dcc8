# Organettor-CCAL

Organettor-CCAL (`ccal`) is the coupler-network de-embedding calibrator of the
64T64R digital front end: one flat ASAP7 hard macro with six SRAMs and about
50,000 placed logic cells. The full-size block (212.22 x 141.48 um) is
signed off at two speed grades on one layout, 1,228.8 MHz (grade 1) and
1,351.68 MHz (grade 2); from release 1.5 a compact derivative of the same
RTL (193.59 x 129.06 um, 24,984.7 um2) serves a cost-reduced chip at grade
1, release 1.6 adds the clearing of error flags by name to both as a
change in metal alone, and release 1.7 adds a derivative of the full size
on the kit's 256 x 32 SRAMs (15 macros) for chips that take every SRAM
from one family, with the outline, pins and abstract of the full size. It takes loopback captures and coupler matrices on an AXI4-Stream input,
correlates them against the PRBS pilot, accumulates the normal equations of
each group of four antenna chains on four shared complex 18 x 18 lanes,
solves them by LDL^H factorization, and sends eight 24-bit complex
responses per subband on an AXI4-Stream output.

| Full size | Compact | 256 x 32 derivative |
|---|---|---|
| ![Routed ccal](doc/figures/ccal_routed.png) | ![Routed compact ccal](doc/figures/ccal_compact_routed.png) | ![Routed narrow ccal](doc/figures/ccal_narrow_routed.png) |

Routed layouts of release 1.5 at the same scale (0.265 um a pixel): the
full-size block as released in 1.4 (run 19; rebuilt to the same final
DEF in run 24) and the compact derivative (run 24). Release 1.6 rewires
51 and 58 nets of them in metal and leaves every cell and every other wire
in place (runs 27 and 28). Capture buffers in
the west column, coupler stores facing across a channel on the south edge
with the correlation store beside them on the compact die (in the west
column on the full size), the workspace east of them, the empty keep-out in
the southeast corner, and the 40 spare-cell islands framed in yellow. The
derivative of release 1.7 (run 35) has its capture and correlation
stores in a row along the north edge, each store's two slices facing one
channel, and each lane's two coupler slices facing a channel on the south
edge below the lane.

## Releases

| Release | Commit | Content |
|---|---|---|
| 1.7 | 9d13670 | Derivative of the full size on fakeram7_256x32 SRAMs (15 macros), with the function of 1.6, the full size's outline, pins, supply straps and abstract (byte-equal), its own floorplan, views and digests, signed off at both grades on one layout (power and drop on stand-in configurations, `signoff/pending`); the 1.6 blocks unchanged on their digests; the metal-only mapper proves each changed register |
| 1.6 | 568dc22 | Error flags cleared by name (`error_clear`, control bits 45:42) and `sts_irq_clear` limited to the interrupt (`irq_clear_only`, bit 46), made in metal on spare cells on both outlines: 23 spares on the full size, 25 on the compact; abstracts byte-equal to 1.5's |
| 1.5 | b3cee06 | Compact derivative at 24,984.7 um2 for a cost-reduced chip at grade 1, from the RTL of 1.4: own floorplan, clock tree, spare grid, views, digests and metal-only rehearsal; the full-size block unchanged (same final DEF and netlist as 1.4) |
| 1.4 | a6813e5 | Speed grade 2 at 1,351.68 MHz beside grade 1 on one layout: constraints with the period as a variable, a sign-off configuration for each grade, synthesis and repair at grade 2, control and status cones kept at 40 ps for metal-only changes; new layout from synthesis, same function, abstract and spare islands |
| 1.3 | d7a1628 | 40 islands of spare cells (880 cells) for metal-only changes, and the scripted flow that makes such a change, rehearsed on the released layout; chains ordered within clock-gate subtrees (hold buffers 5,490 to 1,610); new layout from synthesis, same function and abstract |
| 1.2 | aa5823d | Logic power from 20.55 to 15.92 mW at 1,228.8 MHz: 152 clock gates by register group, Vt recovery after routing; new layout from synthesis, same abstract |
| 1.1 | 60d72c0 | Error interrupt masks (`irq_error_mask`, control bits 37:34), made as a functional ECO on the routed 1.0 layout; same abstract |
| 1.0 | a3945e0 | RTL frozen at 3352733 (LANES = 4), layout, hand-off views |

`rtl/`, `tb/` and `model/` hold the sources of 1.5, whose layouts are the
base of 1.6, and the change of 1.6 is a set of patches in `eco/` that make
applies to copies (`eco/clear_*.patch`). The derivative of 1.7 builds
from a copy of `rtl/` with the 1.6 functional patch and the wrappers of
`rtl/narrow` (`make narrow-src`). `make signoff` rebuilds both 1.5
layouts, checks them against their digests, makes both changes and checks
the changed layouts against digests of their own, builds the derivative
and checks it against its digests, and signs all of them off. The configurations of 1.5 (`signoff/ccal.toml`,
`ccal_grade2.toml`, `ccal_compact.toml`) and of the rehearsals stay
runnable by name on the 1.5 build; they compare no view, since the
committed views are 1.6's, and 1.5's views are compared at b3cee06. An earlier release is built by `git checkout COMMIT` and `make
signoff` in a clean clone with an empty build folder: 1.5 at b3cee06, 1.4 at a6813e5, 1.3 at d7a1628, 1.2
at aa5823d, 1.1 at 60d72c0 (which rebuilds the 1.0 layout, checks its
digests and applies the ECO from the patches in `eco/` of that commit) and
1.0 at a3945e0. The release notes are `doc/release_notes.rst`.

## Targets and results

The table below gives each target of the specification against the
figures of the sign-off runs of release 1.7, built by `make signoff` from
a clean build folder (run 37): the full-size block at both grades on its
1.6 changed layout, the compact derivative at grade 1 on its own (both as
in run 30, on the same digests), and the 256 x 32 derivative at both grades
on its layout. A row
that names another source takes its figure from there; where one figure
serves both grades of the full size it stands in the grade 1 column.

| Target | Limit | Full size, grade 1 | Full size, grade 2 | Compact, grade 1 | 256 x 32 derivative, grade 1 | 256 x 32 derivative, grade 2 | Source |
|---|---|---|---|---|---|---|---|
| Clock | 1,228.8 MHz; grade 2 1,351.68 MHz | 813.8 ps | 739.82 ps (goal `period_ns` <= 0.73982) | 813.8 ps | 813.8 ps | 739.82 ps (goal `period_ns` <= 0.73982) | sign-off goals |
| Outline | 3:2; compact at most 25,000 um2 | 212.22 x 141.48 um, 30,024.9 um2 | same | 193.59 x 129.06 um, 24,984.7 um2 (goal `die_area_um2`) | the full size's, 30,024.9 um2 | same | sign-off goals |
| Logic power, workload at SS (total less SRAMs) | <= 17.4 mW; grade 2 <= 19.1 mW | 16.73 mW | 18.27 mW | 16.13 mW | 17.21 mW (stand-in configuration, `signoff/pending`) | 18.81 mW (stand-in) | sign-off goals, power |
| Setup, SS 0.63 V 100 C, 5% OCV, extracted | slack >= 0 | +89.7 ps | +15.8 ps | +18.1 ps | +92.4 ps | +18.4 ps | sign-off slack |
| Hold, FF and SS | slack >= 0 | +7.4 ps (FF), +24.6 ps (SS), both grades | | +9.0 ps (FF), +25.6 ps (SS) | +8.4 ps (FF), +25.7 ps (SS), both grades |  | sign-off slack |
| Shift mode at 10 ns | slack >= 0 | +97.5 ps setup, +7.4 ps hold | +23.5 ps setup (grade 2's `rst_n` bound) | +78.8 ps setup, +9.0 ps hold | +113.6 ps setup, +8.4 ps hold | +39.6 ps setup (grade 2's `rst_n` bound) | sign-off slack |
| Port budgets, skew at port registers | locked limits; 40.7 ps, grade 2 37.0 ps | pass, 13.8 ps | pass, 13.8 ps of 37.0 | pass, 9.3 ps | pass, 8.5 ps | pass, 8.5 ps of 37.0 | sign-off sdc, clocks |
| Slew, capacitance, fanout | Liberty and SDC | pass | pass | pass | pass | pass | sign-off electrical |
| Throughput at LANES = 4 | <= 480 cycles a solve | 434 | 434 (bench at 739.82 ps) | 434 | 434 | 434 (bench at 739.82 ps) | bench `test=workload` |
| Instances | about 50,000 (limit 100,000) | 47,504 synthesized from the patched RTL, 52,044 placed logic cells | same layout | 45,941 synthesized, 50,326 placed | 49,583 synthesized, 54,197 placed logic cells | same layout | sign-off size; `scripts/check_floorplan.tcl` |
| Utilization less the keep-out (spec 7.1) | full 54 +- 4%, compact 66 +- 4% at the start | 54.1% at the start, 56.7% final | same | 65.9% at the start, 68.7% final | 56.6% placed, 57.7% final (band of the full size) | same | `scripts/check_floorplan.tcl` |
| SLVT share | <= 35% of cells | 15.2% of 52,044 logic cells | same | 9.8% of 50,326 | 12.9% of 54,197 | same | `scripts/check_floorplan.tcl` |
| Static IR drop per rail | <= 2% | 1.31% VDD, 1.33% VSS | 1.44%, 1.45%; with the SRAMs 10% higher at most 1.58%, 1.60% (estimate) | 1.24%, 1.78%; with the SRAMs 10% higher 1.37%, 1.95% (estimate, run 26) | 1.05% VDD, 1.04% VSS (stand-in) | 1.15%, 1.10%; with the SRAMs 10% higher 1.26%, 1.22% (estimate) | sign-off ir; `make ir-estimate` |
| DRC, LVS, routing, antennas | clean | clean on sign-off's windows (antennas: no ASAP7 rules) | same | same | clean on sign-off's windows | same | sign-off drc, lvs, routing |
| Whole-die DRC, flow's deck | no marker | markers only in run 20's 18 stock rule classes, none fixed (run 29, the 1.6 GDS) | same | the same 18 classes (runs 26 and 29) | 17 of the 18 classes, no other, none fixed (run 38) | same layout | `make drc-full`, `drc-pairs` |
| Equivalence of the final netlist | proved | to the synthesized patched netlist and to the patched RTL | same | same | to the synthesized netlist and to the derivative's RTL | same | sign-off equiv, rtl; `make metal-equiv` |
| Change in metal only | no cell added, removed, moved or resized; base layers, pins, pin order and outline of 1.5 | 0 of each; 51 nets rerouted, 55,164 others byte-equal | same layout | 0 of each; 58 nets rerouted, 53,673 others byte-equal | rehearsal: 0 of each, 41 nets rerouted, 57,204 others byte-equal (run 36) |  | sign-off frozen, size; `eco/compare_nets.py` |
| Spares taken (plan 15 to 25) | from the islands of 1.3 | 23 (2 flops, 21 gates) over islands 15, 19, 20, 23 | same | 25 (2 flops, 23 gates) over seven islands | every island free; the rehearsal takes 18 (4 flops, 14 gates) over seven islands |  | `make metal-spares` |
| Touched paths, sign-off's extraction | slack >= 0 | +94.3 ps setup (SS), +19.0 ps hold (FF) | +20.4 ps setup, +19.0 ps hold | +30.6 ps setup, +17.2 ps hold | rehearsal: +122.8 ps setup (SS), +27.8 ps hold (FF) | rehearsal: +48.8 ps setup | `make metal-touched` |
| Keep-out, pins, macros, chains, slices | as planned | pass on the changed layout | same | pass (121-row keep-out, section 15.2 rules) | pass, 15 macros judged one by one (section 17 rules) | same | `scripts/check_floorplan.tcl` |
| Spare islands on their sites, registers near an island | every cell on its site; about 20 um (check at 25 um) | 880 cells of 40 islands; farthest register 24.2 um | same | 880 cells; 20.9 um | 880 cells; 23.9 um | same | `scripts/check_floorplan.tcl` |
| Abstract | keep-out free below M8; 1.6 byte-equal to 1.5 | pass, byte-equal to 1.5's (and 1.0's) | same | pass, byte-equal to 1.5's | byte-equal to the full size's | same | `make check-lef`, `metal-views`, sign-off rebuilt |
| Timing models, SS and FF, both modes | agree with the block | pass; they serve both grades | same | pass | pass | same | `make check-models` |
| Register mean clock insertion, SS / FF | full: within 10 ps of 166.2 / 107.9 ps; compact: SS at most 170.5 ps, spread at most 29.6 ps | 170.6 / 112.3 ps | the same tree | 168.1 / 110.0 ps (spread 25.4 / 28.8 ps) | 168.7 / 115.2 ps (spread 24.4 / 21.2 ps) | the same tree | `make clock-tree` |
| Control and status cones (spec 13.4, 16.4) | a base layout >= 40 ps at its build grade; a changed layout >= 0 ps | 94.3 ps (1.5: 131.8 ps) | 20.4 ps (1.5: 57.8 ps) | 30.6 ps (1.5: 49.4 ps) | 142.5 ps | 68.5 ps | `make metal-own-cone-slack`, `metal-cones-compare` |
| Every clock gate closes in the workload | none | 152 of 152 | | same RTL | 152 of 152 |  | `make gating-sim` |
| Scan shift through every chain | 8 chains, within one flop | pass: chains 0 to 4 of 1,468, 5 to 7 of 1,467 | same | pass, same lengths | pass: 7 chains of 1,468, one of 1,467 | same | `make scan-sim-final` |
| Reset: no unknown control output, no transfer or store write in reset | four-state, both release orders | pass, patched RTL | | same RTL | pass, the derivative's RTL copy |  | `make reset-sim` |
| Bench, coverage, mutants | all pass, 90%, 26/30, 14/20 | pass (12 runs of the 1.6 bench), 99.2% lines and 97.2% branches, 29/30 and 17/20 | pass at 739.82 ps | pass, same figures | pass (11 runs of the 1.6 bench), 99.2% lines, 97.2% branches, 29/30 and 17/20 | pass at 739.82 ps | sign-off function checks |
| Bench on the changed netlists, lost events | every run passes; no rise lost with `irq_clear_only` at 1 | 11 of 11 runs of the 1.6 bench and 11 of 1.5's; 0 of 42 rises lost (5 of 64 at 0) | same netlist | 11 and 11 of 11 | 11 of 11 runs on the final netlist | same netlist | `make metal-bench-netlist`, `metal-bench-1-5-netlist` |
| Mutants of the change | each caught | 9 of 9, the two of DR-73 among them | | same RTL | 9 of 9 on the derivative's RTL |  | `make metal-mutants-clear` |
| Faults of the own checks | each caught | 13 of 13 | judged in grade 1's run | 13 of 13 | 11 of 11 | judged in grade 1's run | sign-off faults |
| Committed views | equal to the rebuilt ones | 9 of 9 (`views/`) | | 8 of 8 (`views/compact/`) | 9 of 9 (`views/narrow/`) |  | sign-off rebuilt |
| Metal-only change rehearsed (spec 13.6, 15.6) | passes its sign-off with base layers frozen | SIGNOFF PASS at both grades on 1.4 (run 21) | | SIGNOFF PASS, 29 passed: 19 spares, 40 nets rerouted (run 25) | SIGNOFF OPEN, 26 passed (open only on the power and drop tool rows): 18 spares, 41 nets rerouted, base layers frozen (run 36) |  | `signoff/ccal_rehearsal*.toml`, `signoff/ccal_compact_rehearsal.toml` |

## Release 1.7

Release 1.7 adds a derivative of the full-size block for chips that take
every SRAM from the kit's fakeram7 family (specification, section 17).
The three 256 x 64 stores hold two fakeram7_256x32 macros each and the two
256 x 128 coupler stores four each, one complex entry a macro, so that
lane k reads slice k of both coupler stores alone. The wrappers in
`rtl/narrow` keep their module names and ports; the rest of the RTL is
that of 1.6 with every spare island free. Outline, pins, supply straps,
clocks and port budgets are the full size's, and the abstract is
byte-equal to the full size's, so a chip of 1.4 keeps its floorplan and
takes new timing models, constraints, netlist, GDS, parasitics and chains
(integration notes, section 12). `OUTLINE=narrow` selects the
derivative's settings for every stage, check, view and the metal-only
flow; it builds in `build/ccal_narrow` and its release digests are
`eco/narrow_1_7.sha256`.

Two arrangements were compared at placement, global routing and the
routed layout (run 34); `rows` was kept.

| Arrangement | Coupler read wiring, longest | Workspace feedback, longest | Correlation store, longest | Congestion, tracks over capacity | Lane operand family, grade 2 | Register mean insertion, SS | Kept |
|---|---|---|---|---|---|---|---|
| `lanes`: stores in a west column, coupler pairs under their lanes | 26.5 um | 92.2 um | 128.6 um | 1,577 | +2.8 ps | 190.6 ps | no, 14 ps outside the window |
| `rows`: stores in a row along the north edge, coupler pairs under their lanes | 31.3 um | 64.1 um | 51.3 um | 1,696 | +16.4 ps | 168.6 ps | yes |

The kept layout turns the workspace's pins east, keeps the port buffers
that the timing-driven global placement had taken out of four stream
inputs, and gives each store's shared address, enable and write nets a
buffer tree of its own (`make sram-nets`: worst setup 117 ps at grade 2).
Sign-off counts 75.5 mW of SRAM power at grade 2 on the derivative, twice
the full size's, yet its drop is lower (1.15 % against 1.45 %), since
every slice stands under a strap pair with stacks down to its pins, so
no lever of the plan was needed and the M9 straps are unchanged.

Release 1.7 also settles the evidence behind the change of 1.6. The
compact's first mapping, rebuilt as a fault input, fails sign-off's
`equiv` and `rtl` at `u_status.irq_q`; neither had run on it in run 28,
whose record is corrected (run 31). The mapper now proves the next state
of every register and port that an edit reaches before it writes its edit
list, and stops on that mapping. The full size's worst hold path at FF
moved from +7.9 to +7.4 ps because a new net runs beside the SRAM clock
net that captures it (run 32); `make metal-touched` now times such
neighbours. Every new M4.S.5 and M5.S.5 marker of the whole-die deck on
the 1.6 layouts lies on a net that the change routed (run 33); the metal
flow can now route the changed nets again around each new marker
(`METAL_SHORT_RUN_ROUNDS`), which the derivative's rehearsal uses, while
the 1.6 layouts stay as released.

## Release 1.6

Release 1.6 lets the radio controller clear error flags by name
(interface, sections 3.2, 5 and 5.1; specification, section 16). A control
packet's `error_clear` (bits 45:42) clears the flags that it names at the
edge at which its values act, as `sts_irq_clear` clears them, and
`irq_clear_only` (bit 46) keeps `sts_irq_clear` from the flags. With the
controller's sequence of interface section 5.1, the bench's workload
records every one of 42 flag rises, where the sequence of 1.5 loses 5 of
64. Both chips hold the 1.5 abstracts with their base layers released, so
the change is made in metal alone on each outline's spare islands: one
functional RTL patch, a `spare_used` patch per outline, and model and
bench patches, all applied to copies. The spares left after it are listed
below (runs 27 and 28).

| Kind | Full size, left of 80 or 160 | Compact |
|---|---|---|
| Flops | 78 (none in island 15) | 78 |
| NAND2 | 158 | 157 |
| NOR2 | 147 (none in islands 15, 20, 23) | 146 (none in 13, 19, 23) |
| Inverters | 75 (none in 20, 23) | 75 (none in 19, 23) |
| AOI22, OAI22 | 80, 79 | 80, 79 |
| XOR2, XNOR2, repair buffers, hold cells | 40 each | 40 each |

The path from `sts_irq_clear` to `sts_irq` took no new cell. The flags'
clear now passes two spare gates, which leaves the cones 20.4 ps at grade 2
on the full size and 30.6 ps on the compact for the next change.

## Compact derivative

The derivative is `ccal` at a compact outline for a chip with a slot of
25,000 um2 (specification, section 15): the same RTL, bench, chains and
spare islands, the same keep-out square, pins on the same edges in the same
order and the same supply rules, at grade 1 only. `make OUTLINE=compact`
selects its settings (`flow/outline_compact.mk`) for every stage, check,
view and the metal-only flow, and it builds in `build/ccal_compact`. Two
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
um, and the floorplan check fails if one leaves its site. A metal-only
change is made by `make metal-release metal-map metal-change metal-final`
and signed off by `signoff/ccal_rehearsal.toml` and
`signoff/ccal_rehearsal_grade2.toml` (see Building). The
rehearsal on 1.4, 1.3's change of four control flops with their load
enable and reset, a mask and a changed `irq_q` on the `sts_irq` path, took
19 spares and rerouted 40 nets with every other net byte-equal to the
release, and passed sign-off at both grades with the base layers frozen;
its touched paths keep +74.1 ps of setup at grade 2, and the project's
equivalence script proved the changed netlist equal to the patched RTL
(run 21).

Release 1.6 is the first released change made this way, on both outlines
(`METAL_CHANGE=clear`, the default, in `eco/change_clear.mk`; the
rehearsals are `METAL_CHANGE=rehearsal`).

The whole-die deck's LIG.LISD.S.7 and V0.S.1 markers inside the islands
all lie within the islands' tie cells, 4 and 1 on each `TIEHIx1` and
`TIELOx1` wherever it stands, as on every tie cell outside them (`make
drc-pairs`, run 20); no arrangement of the island changes them.

## Power

The logic power by kind of cell, from sign-off's instance power at the
workload (`make power-breakdown`, runs 19 and 24), is given below. Each
kind holds its own leakage.

| Kind | 1.4 / 1.5 full size, grade 1 mW (cells) | full size, grade 2 mW | 1.5 compact, grade 1 mW (cells) |
|---|---|---|---|
| Registers clocked at every edge | 1.174 (836) | 1.288 | 1.131 (836) |
| Gated registers | 4.300 (10,909) | 4.695 | 4.371 (10,909) |
| Clock trunk above the gates | 1.244 (114) | 1.367 | 1.213 (115) |
| Clock trees below the gates | 1.195 (761) | 1.292 | 1.200 (992) |
| SRAM clock buffers | 0.110 (6) | 0.121 | 0.110 (6) |
| Clock gates | 0.113 (152) | 0.124 | 0.153 (152) |
| Repair buffers | 1.380 (3,028) | 1.509 | 1.404 (2,669) |
| Hold buffers | 0.160 (1,524) | 0.175 | 0.146 (1,413) |
| Other combinational logic | 7.047 (34,714) | 7.699 | 6.399 (33,234) |
| Logic | 16.723 | 18.269 | 16.127 |
| Leakage of the logic | 1.264 | 1.264 | 1.113 |

The compact derivative, built at grade 1, takes 0.60 mW less than the
full size at grade 1: less combinational logic and leakage, since grade 1
needs less SLVT (9.8 % against 15.2 %), against a larger tree below the
gates from the balance of section 15.4 of the specification.

Grade 2 costs 1.55 mW over grade 1 on the same layout, 9.3 % for a clock
10 % faster, since leakage does not scale with the clock. The 1.4 layout
takes 0.88 mW more than 1.3 at grade 1, most of it in the combinational
logic and the SLVT leakage that grade 2 needs. The SRAMs stand apart:
sign-off adds 37.63 mW for them at grade 1 (39.62 mW at grade 2), the
Liberty clock energy of the placeholder SRAMs on every edge and 17.00 mW of
the specification's figures, so its totals (54.35 and 57.89 mW) count them
about twice.

## Status

Release 1.7 is commit 9d13670. A clean `make signoff` in a fresh
clone at 9d13670 rebuilt both 1.5 layouts and the derivative side by side
from an empty build folder, matched each 1.5 layout to its digests, made
both 1.6 changes in metal and matched each changed layout to its 1.6
digests (`eco/clear_full_1_6.sha256`, `eco/clear_compact_1_6.sha256`),
matched the derivative to `eco/narrow_1_7.sha256`, and ran the
configurations, at most two at a time, in 114.8 minutes (run 37, attempt
c): `signoff/ccal_clear.toml`, `ccal_clear_grade2.toml` and
`ccal_compact_clear.toml` ended in SIGNOFF PASS with their goals met,
base layers, pins, pin order and outline unchanged and the lock passing,
as in run 30; `signoff/ccal_narrow.toml` and `ccal_narrow_grade2.toml`
ended in SIGNOFF OPEN with every check passing but the open items below;
and every own check of the three blocks passed. `signoff run ...
--release` passed for the three 1.6 configurations on that build after
the recorded run, and `.ci/run` passed in a
fresh clone with an empty HOME in 8.7 minutes (519 s). An earlier attempt at
a10c5ca on this machine stopped after 110 minutes at the model's tests,
since the machine had no pytest; `make signoff` now checks the packages
first (`make packages`). Later commits change documents and run records
only.

The derivative is not signed off: sign-off's `power` and `ir` checks and
the logic power goal stop on the locked macro power table, which names
256 x 64 and 256 x 128 macros that the derivative does not hold
(`power.macro_mw: fakeram_256x128 must be a macro of the layout`), and a
configuration can only add to it; sign-off 1.6d, tried again on the
release build, stops the same way (run 37). These items stand open as `tool:` rows
in `signoff/pending`, so both derivative configurations end in SIGNOFF
OPEN with every other check passing. `signoff/ccal_narrow_supply.toml`
and `ccal_narrow_supply_grade2.toml` stand in: they run sign-off's power
and drop checks with the derivative's macro table and the specification's
2 % limit, and pass (drop at most 1.15 %, logic power 17.21 and 18.81 mW).
`signoff/pending` also lists mutant 104.

Open or weak:

- Release 1.6 leaves the cones 20.4 ps at grade 2 on the full size (30.6
  ps on the compact), under the 40 ps bar of a base layout, which binds
  no changed layout; the next change on the flags' clear has that room.
- The metal-only mapper's proof covers every register and port that an
  edit reaches and every register that the cones found changed; a
  register whose change the random patterns miss and that no edit reaches
  is left to sign-off's `equiv` and `rtl`, which fail the compact's first
  mapping (run 31). The own equivalence gives no answer on that mapping
  within its budget, which fails but names no register.
- The 1.6 layouts keep the 40 new M4.S.5 and M5.S.5 places of the
  whole-die deck that their changes routed, since they stay as released;
  the check that routes around them (`METAL_SHORT_RUN_ROUNDS`) serves later
  changes and may stop unconverged after its rounds (run 33).
- The 256 x 32 derivative: its whole-die DRC with the flow's deck (run 38)
  has 1,176 more M8.W.2 markers than the full size, a stock class, not
  traced by location; its floorplan was chosen
  from two arrangements, and a third was not built, since `rows` closed
  both grades with +18.4 ps at grade 2; its utilization band is the full
  size's (54 +- 4 %), with 57.7 % final against 56.7 % on the full size.
- Three metal-flow scripts mishandle net names with brackets or `$`,
  which no 1.6 change used: the mapper's edit list escapes a bus net's
  name twice, the scratch route freezes an escaped touched net, and the
  edit check reports a rewired register pin as moved. The derivative's
  rehearsal keeps a named net (`sat_event`) in its RTL and avoids them
  (run 36); they are not fixed.
- The compact change takes 25 spares over seven islands, at the top of the
  plan's range, and 21 and 23 gates against the planned 10 to 20.
- Compact derivative: setup at SS is +18.1 ps, the Vt recovery's margin;
  the drop on VSS is 1.78 % of 2 %, 1.95 % with the SRAMs 10 % higher, from
  120 rails beside the capture pair with no stack under the overhanging
  VSS strap, not fixed (run 26); the lanes' products-to-accumulator family
  keeps its capture 25 ps ahead of its launch, since its thirteen gates
  cannot share one leaf; its tree figures are within 2.4 and 4.3 ps of
  their bounds on sign-off's extraction.
- The compact floorplan was chosen from two arrangements; a third
  (shorter sliced columns) was not built, since the first closed.
- Grade 2's setup margin is +15.8 ps at SS. Vt and drive closed it; no
  clock lever was kept, because the tree builder put a root buffer of its
  own at the clk pin over every scripted root, and the trial that moved the
  tree left the insertion window (run 18). The trunk stays the builder's,
  and the clock-tree report records its shape (root at 98.0, 92.3 um,
  gates at levels 3 to 5). The families' launch still arrives 26 to 38 ps
  after the capture at SS with derates (DR-39).
- The farthest register from a spare island is 24.2 um, against about
  20 um planned and 22.8 um in 1.3; the check is at 25 um.
- Hold at FF is +7.4 ps on the full size after the change (+7.9 ps on
  1.5), the same at both grades, and flat timing of the block in a chip
  loses 4 to 6 ps of it (integration notes, section 4).
- Repair of a metal-only change with spare buffers is weak: the SLVT buffer
  helps only in the island of the gate that it serves. Hold misses on scan
  paths through a rerouted net have no spare pin and are only reported.
- The project's equivalence script decides a full build's final netlist
  and, with the spare flops renamed (`make metal-equiv`), the rehearsal's,
  on 8 threads; on 4 threads it gives no answer, which fails.
- The flow's KLayout deck over the whole die finds markers only in rule
  classes that sign-off counts as stock (kit cells, the supply stacks' via
  arrays, deck errors); the tie cells carry 4 LIG.LISD.S.7 and 1 V0.S.1
  markers each, the 80 in the islands too, and none was fixed (runs 6, 10,
  16, 20, 26 and 29). Sign-off's deck, on its windows, is the verdict.
- Mutants 96, 104 and 108 survive the bench's mutant run, and mutant 5 (a
  gate held open) is caught only by the gate monitor (`make gating-sim`);
  `tb/README.rst`, section 3.
- The bench of 1.5 takes flags 0 and 1 from the block; the bench of 1.6,
  a patch applied to a copy, predicts them from the beats that it sends.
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
| `make ci` | The checks of every landing in three groups side by side on 8, 4 and 3 threads: the full size through placement with its early sign-off at both grades and its floorplan, scan, reset, gating and equivalence checks; the compact outline and then the 256 x 32 derivative through placement, each with its early sign-off and floorplan checks (the derivative's with its failing inputs); the model tests, the bench, coverage and mutants at both grades, and release 1.6's model tests, bench and mutants on the patched copy with its bench as sign-off runs it (8.7 minutes in run 37); `.ci/run` installs what it needs and calls it |
| `make synth floorplan place cts grt route eco recover final gds` | The layout, each stage from the saved database of the one before, redone only when its inputs change; `eco` is the routed repair round and `recover` the Vt recovery |
| `make views` | Hand-off views in the build folder's `views/`: GDS, LEF, SS and FF Liberty of each mode, netlist, SPEF, SDC of each mode, chain description; the LEF, Liberty, SDC and chain description are also committed under `views/` (full size) and `views/compact/` |
| `make pin-table` | The pin and supply strap tables of the integration notes, from the abstract |
| `make signoff` | Release 1.7 from clean build folders: both 1.5 layouts side by side with their views, each checked against its digests, changed in metal (`make change`) and held to the 1.6 digests of its changed layout (`metal-change-check`), and beside them the derivative's layout with its views and digests (`make derivative`); the five configurations (`signoff/ccal_clear.toml`, `ccal_clear_grade2.toml`, `ccal_compact_clear.toml`, `ccal_narrow.toml`, `ccal_narrow_grade2.toml`) and the derivative's two stand-in power and drop configurations, at most two at a time, each in its own folder under `build/signoff`; then each 1.6 outline's own checks on its changed layout with the bench on its netlist, the change's RTL simulations and mutants, and the derivative's own checks with its bench on its RTL and netlist and the change's mutants on its RTL (114.8 minutes in run 37) |
| `make check-floorplan`, `scan-sim`, `reset-sim`, `equiv`, `check-lef`, `check-models`, `clock-tree`, `cone-slack`, `power-breakdown`, `ir-estimate`, `gating-sim`, `hold-buffers` | The project's own checks, against the outline's own figures; each has a `-bad` or failing-input demonstration, and `check-outline-bad` shows the outline settings' faults |
| `make sram-nets` | Each store on several macros: its shared address, enable and write nets reach its own slices alone and meet setup at the outline's fastest grade |
| `make check-narrow-bad`, `check-abstract` | The derivative's floorplan check failing on a slice off its strap, a slice turned and a slice removed; the derivative's abstract against the full size's |
| `make narrow-src`, `narrow-design`, `narrow-bench`, `narrow-bench-netlist`, `narrow-mutants` | The derivative's source copy and sign-off design files; the 1.6 bench on its RTL and final netlist at 434 cycles a solve; the 1.6 change's mutants on its RTL |
| `make drc-new-markers` | The markers of a whole-die DRC report that another report lacks, by location, each with its nets and whether a change routed them |
| `make metal-first-mapping`, `metal-first-bench`, `metal-first-equiv`, `metal-map-proof-bad` | The compact's first 1.6 mapping rebuilt as a fault input, the bench and the own equivalence on it, and the mapper's proof stopping on it |
| `make path-families` | Clock arrival, skew, shared-path credit and slack of the critical path families at SS and FF, at each grade of the outline |
| `make trial-picture` | The placed layout with the global router's congested cells and the sliced registers, for floorplan trials |
| `make recover-bad` | The Vt recovery stopping when the control and status cones end under their margin |
| `make slack-before-recovery` | Sign-off's setup slack at grade 2 on the routed layout before the Vt recovery stage |
| `make drc-full` | The flow's KLayout deck over the whole die of the final GDS |
| `make drc-pairs` | The cells and row neighbours at the markers of `make drc-full` (LIG.LISD.S.7 and V0.S.1 unless `DRC_PAIRS_RULES` names others), by master, pair and gap, inside the spare islands and outside; `drc-pairs-bad` is its failing-input demonstration |
| `make mutant-proofs` | The equivalence proof of mutant 96, and mutants 90 and 108 shown caught |
| `make metal-release` | The base layout rebuilt and held to the outline's digests: for release 1.6 (`METAL_CHANGE=clear`) the outline's own build (`build/ccal`, `build/ccal_compact`) and `eco/release_1_4.sha256` or `eco/compact_1_5.sha256`; for the rehearsals (`METAL_CHANGE=rehearsal`) `build/metal/base` or `build/metal_compact/base`; `make metal-digests` writes the digests from a release build |
| `make metal-map` | The logic side of a metal-only change: the patches of `eco/` on a copy of `rtl/` and `tb/`, synthesis, changed cones, spares chosen and the edit list; `metal-bench` runs the bench on the patched RTL |
| `make metal-views`, `metal-design` | The views of the changed layout in the change's folder (`build/ccal_clear/views`), the abstract held byte-equal to the release's; the design files of the patched copy |
| `make metal-own-checks`, `metal-own-CHECK` | Every own check of the outline, or one, on the changed layout, its views, the patched copy and the change's sign-off folders, with the cones at 0 ps; then `metal-equiv`, `metal-cones-compare` (each cone path on the release and the change), `metal-touched` (touched paths and the `sts_irq_clear` paths at SS and FF at each grade) and `metal-spares` (spares taken and left) |
| `make metal-model`, `metal-bench`, `metal-bench-netlist`, `metal-bench-1-5`, `metal-bench-1-5-netlist`, `metal-mutants-clear` | The change's model tests; its bench on the patched RTL and on the changed netlist; the 1.5 bench on both; its nine mutants, each of which must fail its runs |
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
`signoff/ccal_rehearsal.toml` and, at grade 2,
`signoff/ccal_rehearsal_grade2.toml` sign the result off against the
rebuilt release, with `make metal-design` writing their `design.json` and
`design_grade2.json` for the patched copy of `rtl/` and `tb/`. `make metal-equiv` runs the project's
equivalence script on the change's final netlist against the patched RTL,
with each spare flop that carries a new register named after it, because
the checker pairs registers by name before behaviour.

Each outline has its own spare grid, so the metal flow takes its digests
and design files from the outline's settings (`OUTLINE_METAL_*` in
`flow/outline_*.mk`), and every `metal-*` target runs on the compact
derivative with `OUTLINE=compact`. The change's own settings
(`METAL_CHANGE`, `eco/change_clear.mk` or `eco/change_rehearsal.mk`) give
its folders, patches, kept port paths, runs and sign-off configurations.
Release 1.6 builds in `build/ccal_clear` and `build/ccal_compact_clear`,
its changed layouts being the flow variant `clear` of each outline's own
build, and is signed off by `signoff/ccal_clear.toml`,
`ccal_clear_grade2.toml` and `ccal_compact_clear.toml`. The rehearsals
are `eco/rehearsal_rtl.patch` and `eco/compact_rehearsal_rtl.patch` with
their bench patch, signed off by `signoff/ccal_rehearsal*.toml` and
`signoff/ccal_compact_rehearsal.toml`. `make metal-map-bad`,
`metal-touched-bad` and `metal-spares-bad` show the mapping, the touched
path report and the spares report failing on a faulty input.

`make metal-base-check-bad`, `metal-edit-bad`, `metal-splice-bad` and
`metal-compare-bad` show each check failing on a faulty input. No entry
can move or resize a cell, so `metal-edit-moved-bad` and
`metal-edit-resized-bad` move one cell by three sites, or give one used
spare its other drive strength, after the change's own entries and before
the checks. `metal-timing-bad` runs the change with the setup uncertainty
raised 50 ps past the last round's worst touched slack, and the change
must stop on a negative slack of the round kept.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, design review |
| `rtl/` | RTL, one module per file; `rtl/models` holds the SRAM simulation models |
| `model/` | Bit-exact reference model and the case generator |
| `tb/`, `tests/` | Top-level testbench (locked at release 1.1; the bench of 1.6 is a patch in `eco/`) and its pending list, model tests, generated cases, scan and reset benches, gate monitor, faults, mutant patches |
| `constraints/` | One SDC per mode |
| `flow/`, `scripts/` | Flow settings, layout scripts, own checks |
| `eco/` | The repair round and the Vt recovery on the routed layout; the metal-only change flow, the release digests, and the patches and settings of release 1.6 and of the rehearsals |
| `tools/` | Tool commands, synthesis script and versions |
| `signoff/` | Sign-off configuration, locked limits, open items; the configuration of a metal-only change |
| `runs/` | Run table, run records and the recorded sign-off figures |
| `views/` | Committed hand-off views: abstract, timing models, constraints, chain description |
