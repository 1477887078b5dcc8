.. ----------------------------------------------------------------------
.. run30_release_1_6.rst    Release 1.6: clean build and sign-off
.. ----------------------------------------------------------------------

=============================================
Run 30: release 1.6, clean build and sign-off
=============================================

1 Clean build
=============

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone at cbe8deb
with an empty build folder and ended with exit 0 after 4,545.8 s (75.8
minutes; CI and the whole-die DRC of run 29 ran beside it for part of
that time). It rebuilt both 1.5 layouts side by side, matched each to its
digests, made both changes in metal and signed them off::

    6_final.def: OK
    6_final.v: OK
    metal edit: 163 entries (21 net, 71 connect, 71 disconnect), 51 nets to route, 21 removed
    compare_nets: 55215 nets before, 55215 after; 55164 untouched nets byte-equal, 30 touched nets rewired, 0 faults
    metal edit: 175 entries (23 net, 76 connect, 76 disconnect), 58 nets to route, 23 removed
    compare_nets: 53731 nets before, 53731 after; 53673 untouched nets byte-equal, 35 touched nets rewired, 0 faults
    SIGNOFF PASS ccal_clear: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS ccal_clear_grade2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ccal_compact_clear: 31 passed; not applicable: antenna, levels, record

Both changed DEFs are byte-equal to those of runs 27 and 28. Every own
check of both outlines passed on its changed layout (floorplan, scan
shift, chain description, reset simulation, abstract, the four models,
clock tree, cones at 0 ps, power by kind, drop estimate, gating simulation
on the full size, equivalence), with the cone tables, touched paths and
spares of runs 27 and 28. The bench passed 66 runs: the 1.6 bench on the
patched RTL and on both changed netlists, and the 1.5 bench on the same
three; the model's 35 tests passed and each of the nine mutants of the
change failed its runs. The recorded figures went into
``runs/signoff.csv`` at 568dc22, the release commit.

2 Two runs ended for memory
===========================

Two earlier attempts at this run lost ``ccal_clear_grade2`` to the kernel's
out-of-memory killer. Left to itself a sign-off run takes every core, and
the faults of ``ccal_clear`` ran eleven copies of the block side by side
(about 1.6 GB each) beside the grade 2 run and, the first time, a
whole-die DRC of this project. ``make signoff`` now gives each of its two
runs 7 threads (``SIGNOFF_THREADS``), and the build above ran with it.

3 Figures
=========

The sign-off figures of the three configurations are listed below.

=========================================  =============  =============  =============
Figure                                     Full, grade 1  Full, grade 2  Compact
=========================================  =============  =============  =============
Setup, SS                                  +89.7 ps       +15.8 ps       +18.1 ps
Hold, FF                                   +7.4 ps        +7.4 ps        +9.0 ps
Logic power (goal)                         16.728 mW      18.274 mW      16.132 mW
                                           (17.4)         (19.1)         (17.4)
Die area                                   30,025 um2     30,025 um2     24,985 um2
                                                                         (goal 25,000)
Synthesized cells of the patched RTL       47,504         47,504         45,941
Frozen base layers, pins, pin order,       0 changes      0 changes      0 changes
outline
Faults of the own checks                   13 of 13       --             13 of 13
Rebuilt views                              9 of 9         --             8 of 8
=========================================  =============  =============  =============

4 Release runs and CI
=====================

``signoff run ... --release`` on that build at 568dc22 ended as follows::

    SIGNOFF PASS ccal_clear: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS ccal_clear_grade2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ccal_compact_clear: 32 passed; not applicable: antenna, levels

The three ran on 7, 5 and 5 threads, the grade 2 run beside the whole-die
DRC of run 29 and the other two side by side after it.

``.ci/run`` passed in a fresh clone at cbe8deb with an empty HOME in 543 s
(9.1 minutes; full size 7.7, compact 8.2 and function 9.1 minutes side by
side), while the release build above ran beside it. The function group
now also plays release 1.6's model tests, bench and mutants on the patched
copy and its bench as sign-off runs it.

5 Not run
=========

The configurations of 1.5 and the rehearsals were not run for 1.6; the
1.5 views are compared at b3cee06.
