.. ----------------------------------------------------------------------
.. run27_clear_full.rst    Release 1.6 made in metal on the full size
.. ----------------------------------------------------------------------

=================================================
Run 27: release 1.6 made in metal on the full size
=================================================

1 Base and logic
================

The full size's 1.5 layout (the layout of 1.4) was rebuilt in
``build/ccal`` and matched ``eco/release_1_4.sha256`` before any edit::

    6_final.def: OK
    6_final.v: OK

The patched RTL (``eco/clear_rtl.patch``, then
``eco/clear_spares_full.patch``) adds two registers and changes five::

    registers added    2   u_ingest.commit_ctrl_q, u_ingest.ctrl_irq_clear_only
    registers changed  5   u_status.error_q[0..3]/D, u_status.irq_q/D

Each flag's kept value (``error_q`` and not ``sts_irq_clear``) feeds both
the flag and the interrupt, so no pin of the old cones served one register
alone, and the first mapping rebuilt the status cones on spares: 44 spares,
the ``sts_irq_clear`` path to ``irq_q`` among them. ``eco/cones.py`` now
fixes the changed registers together and keeps the named port path
(``--keep sts_irq_clear:u_status.irq_q``). Nine base pins take new nets:
``error_left[i]`` on each flag's error input of its kept gate (the
interrupt's side, 1.5's gates after it), ``error_held[i]`` on each flag's
own gate, and one more net on flag 1's. The path from ``sts_irq_clear`` to
``irq_q`` keeps its cells.

The first layouts missed setup at grade 2 on the flow's extraction, each
for a cause found in the path report, as listed below.

===============================================  ============  ==================================
Mapping                                          Touched       Path from ``sts_irq_clear`` to a
                                                 setup, SS     flag
===============================================  ============  ==================================
Cone built for area, from the whole new cone     -83.8 ps      input buffer, then five spare
of each flag                                                   gates in island 20
Flags left and held kept as nets, late inputs    -13.4 ps      a hold buffer on the inverted
marked for the cone's synthesis                                clear, then two spare gates
The late input taken fewest cells from its port  +18.6 ps      the inverted clear, two spare
                                                               gates, the flag's gate
===============================================  ============  ==================================

2 Spares
========

``make metal-spares`` gives the spares taken, by island and kind.

======  ====  =====  ====  ===  =====
Island  Flop  NAND2  NOR2  INV  OAI22
======  ====  =====  ====  ===  =====
15      2     2      4     0    1
19      0     0      1     1    0
20      0     0      4     2    0
23      0     0      4     2    0
======  ====  =====  ====  ===  =====

These are 23 spares (2 flops and 21 gates) over four islands, against the
plan's 15 to 25 spares and 10 to 20 gates. Left: flops 78, NAND2 158,
NOR2 147, INV 75, AOI22 80, OAI22 79, XOR2 40, XNOR2 40, repair buffers 40
and hold cells 40. Island 15 has no flop and no NOR2 left, and islands 20
and 23 no NOR2 and no inverter. The longest new connection is 56.1 um
half perimeter.

3 Edit and routing
==================

The edit list held 163 entries. 51 nets were routed with every other net
frozen and spliced back::

    metal splice: 0 routing violations, 0 wiring faults, 0 antenna violations
    compare_nets: 55215 nets before, 55215 after; 55164 untouched nets byte-equal, 30 touched nets rewired, 0 faults

No end came under the repair margins, so no spare buffer was added, and
round 1 was kept.

4 Touched paths
===============

``make metal-touched`` times the touched nets and the ``sts_irq_clear``
paths to the status registers, one corner a session, on sign-off's
extraction. The figures are in ps.

========================================  =============  =============  =============  =============
Path                                      Grade 1 SS     Grade 1 FF     Grade 2 SS     Grade 2 FF
                                          setup, hold    setup, hold    setup, hold    setup, hold
========================================  =============  =============  =============  =============
``sts_irq_clear`` to ``irq_q``            +122.8, +60.1  +215.2, +27.5  +48.8, +60.1   +141.2, +27.5
``sts_irq_clear`` to ``error_q[0]``       +100.6, +102.6 +208.0, +48.1  +26.6, +102.6  +134.1, +48.1
``sts_irq_clear`` to ``error_q[1]``       +107.1, +94.9  +210.8, +43.6  +33.1, +94.9   +136.8, +43.6
``sts_irq_clear`` to ``error_q[2]``       +94.3, +103.5  +200.9, +51.8  +20.4, +103.5  +127.0, +51.8
``sts_irq_clear`` to ``error_q[3]``       +95.4, +102.4  +204.6, +47.7  +21.4, +102.4  +130.6, +47.7
Worst touched net                         +94.3, +44.3   +200.9, +19.0  +20.4, +44.3   +127.0, +19.0
========================================  =============  =============  =============  =============

The worst touched hold is on a scan path (``error_q[0]/SI`` through the
flag 3 output net, which the change now loads).

5 Cones
=======

On the changed layout the cones are judged at 0 ps. ``make
metal-own-cone-slack`` gave 94.3 ps at grade 1 and 20.4 ps at grade 2 on
sign-off's extraction, both from ``sts_irq_clear`` to ``error_q[2]``,
against 131.8 and 57.8 ps on the release. ``make metal-cones-compare``
gives each cone end on the flow's extraction. The largest losses at grade
2 are listed below.

================================================  ========  ========  ======
Path                                              Release   Change    Left
================================================  ========  ========  ======
``sts_irq_clear`` to ``error_q[3]``               101.6     19.8      -81.8
``sts_irq_clear`` to ``error_q[2]``               96.2      16.7      -79.5
``sts_irq_clear`` to ``error_q[0]``               88.2      23.7      -64.5
``ingest.kind[0]`` to control registers           190 to    147 to    -43
                                                  197       153
``error_q[0]`` to ``sts_error[0]``                85.3      46.0      -39.3
``irq_q`` to ``sts_irq``                          64.9      64.9      0.0
================================================  ========  ========  ======

The next change that touches the flags' clear has about 20 ps left at
grade 2; the interrupt's path keeps 48.8 ps.

6 Sign-off and own checks
=========================

The configurations ran on this build, each alone (the release run is run
30)::

    SIGNOFF FAIL ccal_clear (not signed off): 30 passed; failed: faults, record
    SIGNOFF FAIL ccal_clear_grade2 (not signed off): 29 passed; failed: record

``record`` fails until ``--record`` writes the configurations' rows. Three
faults failed: the 1.5 fault patches of the two reset checks no longer
apply under the 1.6 RTL patch, and ``irq_clear_only`` without its reset
passed the reset simulation, whose unknown value meets only flags that are
0 there. The reset faults now change the 1.6 RTL patch, and the third is
caught by the change's bench (``reset_solve``); all three were seen to
fail their commands before the release run. The figures are listed below
against 1.5's.

=========================================  ================  ================
Figure                                     1.5 (run 24)      1.6
=========================================  ================  ================
Setup, SS, grade 1 and 2                   +89.7, +15.8 ps   +89.7, +15.8 ps
Hold, FF                                   +7.9 ps           +7.4 ps
Logic power, grade 1 and 2                 16.72, 18.27 mW   16.73, 18.27 mW
Static drop, grade 1, VDD and VSS          1.30, 1.33 %      1.31, 1.33 %
Frozen base layers, pins, pin order,       --                0 changes each
outline
Rebuilt views                              9 of 9            9 of 9, new views
Mutants, all and control                   29/30, 17/20      29/30, 17/20
=========================================  ================  ================

Every own check passed on the changed layout (``make metal-own-checks``):
floorplan (880 spare cells on their sites, farthest register 24.2 um,
utilization 56.7 %, SLVT 15.2 %), scan shift through the eight chains
(5 x 1,468 and 3 x 1,467), chain description, reset simulation on the
patched RTL, abstract (byte-equal to 1.5's), the four models, clock tree
(register mean insertion 170.64 / 112.26 ps), cones at 0 ps, power by
kind, the drop estimate (1.58 / 1.60 % with the SRAMs 10 % higher at
grade 2), the gating simulation and the equivalence of the changed
netlist to the patched RTL::

    equivalence: PASS

The bench of 1.6 passed its eleven runs on the patched RTL and on the
changed netlist, and the bench of 1.5 its eleven on both (``make
metal-bench``, ``metal-bench-netlist``, ``metal-bench-1-5``,
``metal-bench-1-5-netlist``). The nine mutants of ``make
metal-mutants-clear`` each failed their runs.
