.. ----------------------------------------------------------------------
.. run28_clear_compact.rst    Release 1.6 made in metal on the compact
.. ----------------------------------------------------------------------

==================================================
Run 28: release 1.6 made in metal on the compact
==================================================

1 Base and logic
================

The compact 1.5 layout was rebuilt in ``build/ccal_compact`` and matched
``eco/compact_1_5.sha256`` before any edit::

    6_final.def: OK
    6_final.v: OK

The change is run 27's, from the same functional patch and the compact's
``spare_used`` patch, ``eco/clear_spares_compact.patch``. Eight base pins
take new nets: ``error_left[i]`` on each flag's kept gate and
``error_held[i]`` on each flag's own gate.

The first compact layout took seven pins. Its own checks and sign-off
were not run on it: the only sign-off run of the compact change and its
own equivalence ran on the corrected layout below (corrected in run 31,
where sign-off's ``equiv`` and ``rtl`` fail the first mapping at
``u_status.irq_q``). The change's bench failed its run ``mask_ingest`` on
the first changed netlist, while it passed on the RTL::

    bench: error at cycle 15985: sts_irq 0, expected 1 (clear 0, flags 0011 to 0011, mask 0001, done 0)
    case clear_event flag 1 unmasked, flag 1 before: FAIL (seen 1)

Flag 1's kept gate had kept ``error_q[1]`` on the interrupt's side, so an
event of flag 1 at its clearing edge set the flag but not ``sts_irq``. The
mapper's random patterns never reached that case (flag 1's event is a
rare function of the ingest's state), and ``error_held[1]`` on the flag's
own gate had fixed every pattern that they did reach. The joint fix now
also puts a net that the change already builds, and that equals a base net
while the added registers are idle, on that base net's other loads where
every register stays right. On the full size all four kept gates had
taken ``error_left`` already, and its mapping did not change.

2 Spares
========

``make OUTLINE=compact metal-spares`` gives the spares taken, by island and
kind.

======  ====  =====  ====  ===  =====
Island  Flop  NAND2  NOR2  INV  OAI22
======  ====  =====  ====  ===  =====
11      0     1      0     0    0
13      1     2      4     0    0
14      1     0      1     0    1
15      0     0      0     1    0
19      0     0      4     2    0
20      0     0      1     0    0
23      0     0      4     2    0
======  ====  =====  ====  ===  =====

These are 25 spares (2 flops and 23 gates) over seven islands. Left:
flops 78, NAND2 157, NOR2 146, INV 75, AOI22 80, OAI22 79, XOR2 40, XNOR2
40, repair buffers 40 and hold cells 40. Islands 13, 19 and 23 have no
NOR2 left, and 19 and 23 no inverter. The longest new connection is
58.9 um half perimeter.

3 Edit and routing
==================

The edit list held 175 entries. 58 nets were routed with every other net
frozen and spliced back::

    metal splice: 0 routing violations, 0 wiring faults, 0 antenna violations
    compare_nets: 53731 nets before, 53731 after; 53673 untouched nets byte-equal, 35 touched nets rewired, 0 faults

No end came under the repair margins, and round 1 was kept.

4 Touched paths and cones
=========================

``make OUTLINE=compact metal-touched`` gives, at grade 1 on sign-off's
extraction, the figures below (ps).

========================================  ==============  ==============
Path                                      SS setup, hold  FF setup, hold
========================================  ==============  ==============
``sts_irq_clear`` to ``irq_q``            +43.7, +62.9    +174.1, +33.8
``sts_irq_clear`` to ``error_q[0]``       +86.1, +108.5   +201.6, +54.4
``sts_irq_clear`` to ``error_q[1]``       +55.5, +130.3   +187.2, +66.1
``sts_irq_clear`` to ``error_q[2]``       +54.9, +129.6   +192.3, +56.7
``sts_irq_clear`` to ``error_q[3]``       +51.9, +132.8   +191.1, +58.0
Worst touched net                         +30.6, +39.1    +174.1, +17.2
========================================  ==============  ==============

The worst touched setup ends at ``irq_q`` from the ingest's packet kind,
whose commit signal now also drives the commit flop in island 13. The
cones, judged at 0 ps, keep 30.6 ps (49.4 ps on the release). The largest
losses on the flow's extraction (``make metal-cones-compare``) are those
of the clear's paths to the flags (``error_q[3]`` 153.8 to 44.6 ps,
``error_q[2]`` 151.5 to 47.5 ps) and of the packet kind to the control
registers (179.3 to 92.5 ps), which share the commit signal.

5 Sign-off and own checks
=========================

``signoff/ccal_compact_clear.toml`` ran on the corrected layout while the
committed views were still the first layout's, and with the fault entries
of run 27::

    SIGNOFF FAIL ccal_compact_clear (not signed off): 29 passed; failed: rebuilt, faults, record

The views were committed again from this layout and the faults replaced
(run 27); the release run is run 30. The other figures are listed below
against 1.5's.

=========================================  ================  ================
Figure                                     1.5 (run 24)      1.6
=========================================  ================  ================
Setup, SS                                  +18.1 ps          +18.1 ps
Hold, FF and SS                            +9.1, +25.6 ps    +9.0, +25.6 ps
Logic power                                16.13 mW          16.13 mW
Static drop, VDD and VSS                   1.24, 1.78 %      1.24, 1.78 %
Die area (goal at most 25,000 um2)         24,984.7 um2      24,984.7 um2
Frozen base layers, pins, pin order,       --                0 changes each
outline (cells added, removed, resized,
moved)
Mutants, all and control                   30/30, 17/20      29/30, 17/20
=========================================  ================  ================

Every own check passed on the changed layout (``make OUTLINE=compact
metal-own-checks``): floorplan (880 spare cells on their sites, farthest
register 20.9 um, utilization 68.7 %, SLVT 9.8 %), scan shift through the
eight chains, chain description, reset simulation, abstract (byte-equal to
1.5's), the four models, clock tree (register mean insertion 168.09 ps at
SS, spread 25.35 ps), cones at 0 ps, power by kind, the drop estimate
(1.368 / 1.953 % with the SRAMs 10 % higher) and the equivalence of the
changed netlist to the patched RTL. The bench of 1.6 passed its eleven
runs on the changed netlist, ``mask_ingest`` included, and the bench of
1.5 its eleven.
