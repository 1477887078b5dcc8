# Organettor-CCAL

Organettor-CCAL (`ccal`) is the coupler-network de-embedding calibrator of the
64T64R digital front end: one flat ASAP7 hard macro at 1,228.8 MHz with six
SRAMs. It takes loopback captures and coupler matrices on an AXI4-Stream
input, correlates them against the PRBS pilot, accumulates the normal
equations of each group of four antenna chains on four shared complex
18 x 18 lanes, solves them by LDL^H factorization, and sends eight 24-bit
complex responses per subband on an AXI4-Stream output. It is not signed off
yet.

![Placed ccal](doc/figures/ccal_placed.png)

Placed layout (commit 2e6de75): capture buffers and correlation store in the
west column, coupler stores facing across a channel on the south edge, the
workspace east of them, the keep-out in the southeast corner, and the lane
registers in bit-ordered columns in the band above the coupler pair.

## Targets and results

The table below gives each target of the specification against the latest
measured figure and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV | 813.8 ps, WNS >= 0 | WNS +35 ps, TNS 0 (placed, ideal clocks) | placement, commit 2e6de75 |
| Hold, FF | >= 0 | -14 ps (placed, before the clock tree) | placement, commit 2e6de75 |
| Throughput at LANES = 4 | <= 480 cycles a solve | 434 | bench `test=workload`, commit 2e6de75 |
| Instances | about 50,000 (limit 100,000) | 48,887 synthesized, 54,452 placed | placement, commit 2e6de75 |
| Utilization less the keep-out | 54% at the start | 54.1% synthesized, 55.9% placed | placement, commit 2e6de75 |
| SLVT share | <= 35% of cells | 14.6% | placement, commit 2e6de75 |
| Bench, coverage, mutants | all runs pass, 90%, 26/30 and 14/20 | pass, pass, pass (6 survivors listed) | `signoff --only bench,coverage,mutants`, commit 4010712 |
| Constraints before routing | signoff `--early` | PARTIAL, every check run passed | placed DEF, commit 2e6de75 |
| Static IR drop | <= 2% per rail | not measured yet | |
| DRC, LVS, routing | clean | not routed yet | |

## Status

Closed: the specification, the bit-exact model, the full-size RTL, the
self-checking bench with the sustained workload, the constraints of both
modes and the flow through placement with scan chains and bit slices.

Open: clock tree, routing, GDS and the full sign-off run; the hand-off
views; the project's own scan-shift and four-state reset simulations;
better tests for the mutant survivors. Each miss of a sign-off run stands in
`signoff/pending`.

## Building

The flow needs the installed tools that `tools/README.rst` lists (synthesis,
place and route, simulation and equivalence, with their versions and the
step each runs), OpenROAD-flow-scripts with the ASAP7 platform at
`$FLOW_HOME`, and the machine's `signoff` command, which is the project's
sign-off.

| Command | Result |
|---|---|
| `make synth floorplan place` | Synthesis, floorplan with grid and scan flops, placement with chains |
| `make ci-flow` | The flow through global placement with its own checks, as CI runs it |
| `make check-floorplan` | Utilization, keep-out, pins, macros, chains, slices and layers of the placed design |
| `bash .ci/run` | The CI checks; this is the test command |
| `python3 model/gen_cases.py` | Regenerates the bench cases in `tests/cases` from the model |

The build folder is `build/`, which is not committed.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design review |
| `rtl/` | RTL, one module per file; `rtl/models` holds the SRAM simulation models |
| `model/` | Bit-exact reference model and the case generator |
| `tb/`, `tests/` | Top-level testbench, model tests, generated cases |
| `constraints/` | One SDC per mode |
| `flow/`, `scripts/` | Flow settings, layout scripts and own checks |
| `tools/` | Tool commands, synthesis script and versions |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Run table and records |
