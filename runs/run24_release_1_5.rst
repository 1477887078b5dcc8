.. ----------------------------------------------------------------------
.. run24_release_1_5.rst    Release 1.5: both outlines built and signed off
.. ----------------------------------------------------------------------

=====================================================
Run 24: release 1.5, the full size and the derivative
=====================================================

1 Build and sign-off
====================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone at 9c02763
with an empty build folder. It built both outlines side by side on 8
threads each, ran ``signoff/ccal.toml`` and ``signoff/ccal_grade2.toml``
side by side and then ``signoff/ccal_compact.toml``, and then the own
checks of both outlines, in 52.4 minutes. Both final layouts matched
their digests::

    eco/release_1_4.sha256   6_final.def: OK   6_final.v: OK
    eco/compact_1_5.sha256   6_final.def: OK   6_final.v: OK

The three runs ended as follows::

    SIGNOFF PASS ccal: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS ccal_grade2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ccal_compact: 30 passed; not applicable: frozen, antenna, levels, record

The compact run passed its 11 faults, its 8 rebuilt views and its goals
(``die_area_um2`` 24,984.7 against 25,000, logic power 16.13 mW against
17.4 mW), and every run passed the lock. The recorded figures were
committed (b3cee06), where ``signoff run ... --release`` ran on the same
build (section 3).

An earlier attempt of this build, at 876289d, laid the compact outline
out at 739.82 ps: the full size's make exported its period, and the
compact make that it started took it, since the period is a default
there. Its compact synthesis had 47,251 cells, the full size's at grade 2,
and the final DEF missed the compact digests. It was stopped during the
compact sign-off, and every call of one outline's make from the other's
now drops the period (9c02763); CI had the same fault.

2 Figures
=========

The figures of the three configurations are listed below (setup at SS,
hold at FF, on sign-off's extraction). The full size's equal run 19's.

===============================  ==============  ==============  ==============
Figure                           Full, grade 1   Full, grade 2   Compact
===============================  ==============  ==============  ==============
Die                              30,024.9 um2    same            24,984.7 um2
Setup, functional mode           +89.7 ps        +15.8 ps        +18.1 ps
Hold, FF / SS                    +7.9 / +24.6    +7.9 / +24.6    +9.1 / +25.6
Shift, setup / hold              +97.2 / +7.9    +23.2 / +7.9    +77.6 / +9.1
Logic power (goal)               16.72 (17.4)    18.27 (19.1)    16.13 (17.4)
Sign-off total power             54.35 mW        57.89 mW        53.75 mW
Drop VDD / VSS                   1.30 / 1.33 %   1.43 / 1.45 %   1.24 / 1.78 %
Synthesized, placed logic cells  47,245, 52,044  same            45,550, 50,326
Utilization, synthesis / final   54.1 / 56.7 %   same            65.9 / 68.7 %
SLVT share of logic cells        15.2 %          same            9.8 %
Insertion SS / FF, mean          170.5 / 112.2   same            168.0 / 110.0
Register spread SS / FF          29.6 / 24.4     same            25.4 / 28.8
Cones, 40 ps at build grade      131.8 ps        57.8 ps         49.4 ps
Farthest register from island    24.2 um         same            20.9 um
Hold buffers                     1,524           same            1,413
Faults, views                    13/13, 9/9      --              11/11, 8/8
===============================  ==============  ==============  ==============

The compact's figures of the tree are within 2.5 ps (mean) and 4.2 ps
(spread) of their bounds. Its critical families at SS are listed below
with the credit of their shared clock path (ps); the full size's at grade
1 are beside them.

==============================  ==========================  ==========================
Family                          Compact: slack, skew,       Full, grade 1: slack, skew,
                                shared                      shared
==============================  ==========================  ==========================
Lane operand to multiplier      +17.9, -23.7, 13.4          +95.6, -38.1, 12.7
Lane products to accumulator    +34.5, -32.8, 7.5           +99.0, -34.3, 13.7
Reciprocal multiplier to parts  +20.8, -36.2, 18.8          +89.5, -34.8, 8.1
Correlator stage 1 to 2         +25.6, -33.1, 19.9          +97.2, -25.6, 17.8
Correlator stage 2 to 3         +36.4, -34.7, 19.9          +155.2, -34.3, 17.8
Correlator stage 3 to first     +629.1, -32.1, 19.9         +599.8, -32.4, 12.6
==============================  ==========================  ==========================

With the shared path counted, the lane operand family's capture arrives
10.3 ps before its launch on the compact layout against 25.4 ps on the
full size, and the reciprocal's 17.4 against 26.7 ps, where their gates
share a leaf. The products-to-accumulator family, whose thirteen gates
do not, is 25.3 ps against 20.6 ps.

Every own check passed on both outlines: the floorplan check of the
placed and final layout, scan shift, chain description, equivalence of
the final netlist, abstract, four timing models, clock tree, cones,
power by kind and, on the full size, the nine reset runs, the drop
estimate and the gate monitor. The layout picture of the compact outline
in the README was drawn from this layout.

3 Release runs
==============

At b3cee06, which adds only the recorded figures and run 25's record to
the build inputs of 9c02763, ``signoff run ... --release`` ran on the same
build, the two full-size configurations side by side and then the
compact one, and each compared the figures with the record::

    SIGNOFF PASS ccal: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ccal_grade2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ccal_compact: 31 passed; not applicable: frozen, antenna, levels

``.ci/run`` passed at b3cee06 in a fresh clone with an empty HOME in
22.6 minutes, over the 20-minute aim; the compact outline's placement and
early sign-off added about 8 minutes to it.
