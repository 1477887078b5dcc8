.. ----------------------------------------------------------------------
.. run14_release_1_2.rst    Release 1.2: clean build, sign-off, release run
.. ----------------------------------------------------------------------

=====================================================
Run 14: release 1.2, clean build and sign-off
=====================================================

1 Build and sign-off
====================

A fresh clone at e8a5fd1 ran ``make signoff SIGNOFF_ARGS=--record`` from an
empty build folder: synthesis, the layout to GDS with the routed repair
round and the Vt recovery, the views, the sign-off run and the own checks,
in 1,843 s (30.7 minutes) on 8 threads. The layout, the views and every
figure equal those of trial 3 of run 13, so the build repeats exactly. The
sign-off run ended as follows::

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        15 of 15 items passed, 61 s
    PASS  mutants      2 of 2 items passed, 327 s
    PASS  slack        42 of 42 items passed, 249 s
    PASS  power        3 of 3 items passed, 666 s
    PASS  rtl          7 of 7 items passed, 723 s
    PASS  ir           2 of 2 items passed, 735 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       12 of 12 items passed, 542 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ccal: 30 passed; not applicable: frozen, antenna, levels, record

with these figures::

    bench_solve_cycles=434 synth_cells=44936 cell_area_um2=8976.1
    wire_length_um=4.2988e+05 power_mw=53.554 setup_slack_ns=0.017737
    hold_slack_ns=0.009695 logic_power_mw=15.921

Every own check passed: the floorplan checks on the placed and final layout
(utilization 56.8 %, SLVT 3,787 of 53,431 logic cells, 7.1 %, 4,272 sliced
registers on their sites, keep-out empty), the scan shift through the 8
chains (5 x 1,458 and 3 x 1,457 flops), the chain description, the 9 reset
runs, the equivalence of the final netlist to the RTL, the abstract, the 4
timing models (``MODEL PASS``, 325 figures each), the clock-tree report, the
power breakdown and the gate monitor (152 gates, each closing).

The recorded figures were committed as aa5823d, which has the same build
inputs. At aa5823d, ``signoff run signoff/ccal.toml
--release`` passed on the same build (31 passed, record 17 of 17, lock,
rebuilt and faults 12 of 12 among them), and ``.ci/run`` passed in a fresh
clone with an empty HOME in 524 s.

2 Clock tree
============

The register mean insertion delay lies inside the window of the
specification, section 12.1::

    registers  late    11665    150.78    166.24    176.39     25.62     (SS)
    Register mean insertion 166.24 ps, window 167.1 +- 10.0 ps
    registers  late    11665     97.70    107.87    114.80     17.10     (FF)
    Register mean insertion 107.87 ps, window 110.2 +- 10.0 ps

The tree has 860 SLVT buffers and 152 LVT gates. Its power at the workload
is 1.099 mW in the trunk (88 buffers), 1.268 mW below the gates (766),
0.109 mW in the 6 SRAM clock buffers and 0.115 mW in the gates, 2.591 mW in
all against 3.304 mW in 1.1. The lowest enable slack of a gate at SS, with
the derates, is +124.3 ps (a lane's read-register gate, whose enable comes
from the normal-equation unit's read select).

3 Power
=======

``make power-breakdown`` reproduces sign-off's figures and gives the logic
by kind; the table is in the specification, section 12.1, and the README.
The logic power is 15.921 mW against 20.548 mW in 1.1, 22.5 % less, and
1.48 mW under the goal of 17.4 mW.

4 Whole-die DRC
===============

``make drc-full`` ran the flow's deck over the whole die of the 1.2 GDS,
in its seven sections and the latch-up copy side by side; every copy ended
(the longest, the local-interconnect section, after 37 minutes). All
markers lie in rules that run 10 found on the 1.1 GDS and explains by the
kit's cells, the supply stacks and the deck (run 6), and one rule of 1.1
(GATE.ACTIVE.S.4, one marker) is gone::

    copy     mode         threads   wall_s  peak_MB  result
    m2       tiles:20:1         2  2042.06     3200  DRC FAIL: 8 markers in 1 rule
    front    deep               1  2187.77     3707  DRC FAIL: 33 markers in 1 rule
    local    tiles:20:1         1  2244.52     2540  DRC FAIL: 12051 markers in 4 rules
    m1       tiles:20:1         1  1095.36      953  DRC FAIL: 11898 markers in 1 rule
    m3       tiles:20:1         1   622.11      753  DRC FAIL: 24768 markers in 1 rule
    m4       deep               1   171.97      952  DRC FAIL: 7689 markers in 6 rules
    top      deep               1   171.13      755  DRC FAIL: 14881 markers in 3 rules
    latchup  flat               1    72.31     1672  DRC PASS: no marker in 1 rules

The counts follow the cell mix. V0.S.1 (115 to 200) marks the kit's ICG and
tie cells, of which 1.2 has more gates, and LIG.LISD.S.7 (116 to 176) the
tie cells; M1.S.2 (11,812 to 11,898) marks the scan flops. M4.S.3, M4.S.4
and M5.S.5 fell slightly with the shorter wiring. None was fixed, for the
reasons of run 6.

5 Not run in the build
======================

``make mutant-proofs`` was run on the 1.2 RTL outside the release build:
mutant 96 proved equal, 90 found different, 108 failing the reset
simulation.
