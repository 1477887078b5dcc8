.. ----------------------------------------------------------------------
.. run19_release_1_4.rst    Release 1.4: clean build, both grades signed off
.. ----------------------------------------------------------------------

=============================================
Run 19: release 1.4, sign-off at both grades
=============================================

1 Build and sign-off
====================

The release inputs were built twice by ``make signoff`` from a clean
clone and an empty build folder on 8 threads. The first build, at
5c57a5f, wrote the views and, with ``--record``, the figures of both
grades; its grade 1 run failed only the rebuilt views, since the
committed ones were still 1.3's. The views and figures were committed
(72004ec), and a second clean ``make signoff`` at 6f241d5, with the same
build inputs, gave the same layout (final DEF and netlist equal to
``eco/release_1_4.sha256``) and ended as follows::

    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  slack        42 of 42 items passed, 378 s
    PASS  power        3 of 3 items passed, 1107 s
    PASS  ir           2 of 2 items passed, 1191 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       13 of 13 items passed, 765 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ccal: 31 passed; not applicable: frozen, antenna, levels

    PASS  slack        42 of 42 items passed, 376 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS ccal_grade2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The two configurations ran side by side. An earlier attempt of the second
build lost its grade 1 run to the memory limit, with the whole-die DRC
and a rehearsal synthesis running beside it; it was stopped and run again
alone. The second build took 44.4 minutes, with the rehearsal's sign-off
at grade 2 and then at grade 1 beside it for its last 20 minutes, and
every own check of ``make signoff`` passed on it: the floorplan check of
the placed and final layout, scan shift, chain description, nine reset
runs, equivalence of the final netlist, abstract, four timing models,
clock tree, cone slack, power by kind at both grades, the drop estimate
and the gate monitor.

2 Figures
=========

The figures of the two grades on the one layout are listed below (setup
at SS, hold at FF, on sign-off's extraction).

===============================  ==============  ==============  ==============
Figure                           Grade 1         Grade 2         1.3 (run 16)
===============================  ==============  ==============  ==============
Period                           813.8 ps        739.82 ps       813.8 ps
Setup, functional mode           +89.7 ps        +15.8 ps        +14.7 ps
Hold, FF / SS                    +7.9 / +24.6    +7.9 / +24.6    +7.3 / +21.3
Logic power (goal)               16.72 (17.4)    18.27 (19.1)    15.84 (17.4)
Sign-off total power             54.35 mW        57.89 mW        53.48 mW
Drop VDD / VSS                   1.30 / 1.33 %   1.43 / 1.45 %   1.05 / 1.32 %
Drop, SRAMs 10 % higher          --              1.57 / 1.60 %   --
                                                 (estimate)
Port register arrival (bar)      13.7 (40.7) ps  13.7 (37.0) ps  pass
Cones, setup                     131.8 ps        57.8 ps         45.3 ps
===============================  ==============  ==============  ==============

The layout holds 47,245 synthesized and 52,044 placed logic cells at
56.7 % utilization (specification, 7.1), 15.2 % of them SLVT. The
register mean insertion is 170.5 ps at SS and 112.2 ps at FF (window
166.2 and 107.9 ps, +- 10 ps), with the register arrivals spread over
29.6 and 24.4 ps (37.2 and 29.0 ps in 1.3); ``make clock-tree`` with
grade 1's constraints gives the same figures, since the delays do not
depend on the period. The trunk is the tree
builder's: a BUFx16f root at (98.0, 92.3 um) and the gates at levels 3
(1), 4 (136) and 5 (15). 1,524 hold buffers were inserted (1,610 in 1.3).
880 spare cells stand on their sites, and the farthest register lies
24.2 um from an island. The abstract is byte-equal to 1.3's.

The critical families at grade 2 on sign-off's extraction
(``make path-families``) are listed below (ps).

==============================  =======  ======
Family                          Setup    Skew
==============================  =======  ======
Lane operand to multiplier      +21.6    -38.1
Lane products to accumulator    +25.0    -34.3
Reciprocal multiplier to parts  +15.5    -34.8
Correlator stage 1 to 2         +23.3    -25.6
Correlator stage 2 to 3         +81.3    -34.3
==============================  =======  ======

3 Slack before and after the Vt recovery (DR-44)
================================================

``make slack-before-recovery`` ran sign-off's slack check at grade 2 on the
DEF of the routed layout before the recovery stage::

    PASS  slack        42 of 42 items passed, 170 s
    figures: period_ns=0.73982 setup_slack_ns=0.015604 hold_slack_ns=0.007852

The recovery swapped 4,624 cells to LVT and took the worst setup slack
from +15.60 to +15.75 ps, so it cost nothing at grade 2. It kept 20 ps on
the flow's extraction (11.7 ps before and after, where the repair had left
less), and the cones as in section 4. Grade 1's slack after the recovery
is +89.7 ps.

4 Control and status cones (DR-56)
==================================

The repair after the tree left the cones at 50.4 ps, the one after global
routing at 63.7 ps, and the routed layout had 60.7 ps, so the routed round
had nothing to repair. The Vt recovery kept 57.6 ps (flow's extraction)::

    Cones: 29 registers and 11 ports, setup 60.7 ps before, 57.6 ps after

On sign-off's extraction (``make cone-slack``) the cones have 131.8 ps at
grade 1 and 57.8 ps at grade 2, worst on ``sts_irq_clear`` to ``irq_q``.
``make recover-bad`` shows the recovery failing when the cones end under a
margin of 200 ps (on trial 0's layout of run 18)::

    Error: recover_power.tcl, 163 the control and status cones end at 49.9 ps, under their margin of 200 ps

5 Release runs
==============

At a6813e5, which adds documents, run records and the rehearsal's
figures to the same build inputs, ``signoff run ... --release`` ran on the
build of the second ``make signoff``, one configuration after the other::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ccal_grade2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  faults       13 of 13 items passed, 79 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ccal: 31 passed; not applicable: frozen, antenna, levels

``.ci/run`` passed in a fresh clone at a6813e5 with an empty HOME in
10 min 25 s, with the grade 2 bench and early sign-off added.

6 Not run or not met
====================

The placement lever and RTL changes were not tried, since grade 2 closed
without them. The SRAMs' power at grade 2 is not known; the drop with it
is the estimate of ``make ir-estimate``. Sign-off's deck read its usual
windows; the whole die is in run 20.
