.. ----------------------------------------------------------------------
.. run21_metal_1_4.rst    Metal-only change rehearsed on release 1.4
.. ----------------------------------------------------------------------

==================================================
Run 21: metal-only change on the 1.4 release
==================================================

1 Base
======

``make metal-digests`` wrote ``eco/release_1_4.sha256`` from the build of
``make signoff`` at 5c57a5f (8 threads). ``make metal-release`` then
rebuilt the release from the committed files in ``build/metal/base``, and
its final DEF and netlist matched::

    6_final.def: OK
    6_final.v: OK

2 Change and mapping
====================

The change is release 1.3's rehearsal (specification, 13.6):
``irq_sat_mask`` in control bits 41:38, four registers with load enable and
reset, and a changed ``irq_q`` on the ``sts_irq`` path. The mapper stopped
on the 1.3 layout's ``spare_used`` entries and printed those of the 1.4
layout, which the patch now holds (islands 9, 15, 19, 23 and 29)::

    spare_map.py: spare_used entries of build/metal/src/rtl/ccal.v match the 19 spares chosen

The 19 spares are 4 flops (islands 15 and 19), 6 OAI22, 4 inverters, 3
NAND2 and 2 NOR2. The interrupt register keeps its old cone but for pin B1
of one gate, which takes the new logic.

3 Edit, routing and timing
==========================

The edit list held 131 entries (15 nets, 58 connections, 58
disconnections). 40 nets were routed in a copy with every other net
frozen and spliced back::

    metal splice: 0 routing violations, 0 wiring faults, 0 antenna violations
    compare_nets: 55215 nets before, 55215 after; 55175 untouched nets byte-equal, 25 touched nets rewired, 0 faults

The longest rerouted net is ``_012402_`` (121.4 um), a base net that gained
loads, and the longest new net ``eco_n11`` (72.5 um). The touched paths,
timed at grade 2 on the flow's extraction, need no repair::

    metal timing: touched setup 74.1 ps at u_spare[19].u_island.g_flop_1.u_flop_1/D
    metal timing: touched hold 24.8 ps at u_ingest.cur_group[2]$_DFFE_PP_/SI
    metal timing: whole layout setup 11.7 ps, hold 10.0 ps

The touched setup end is the new mask register's input; the cones'
margin of 40 ps at grade 2 left room for it.

4 Sign-off
==========

``make metal-design`` wrote ``build/metal/design.json`` and
``design_grade2.json`` for the patched copy. Both rehearsal
configurations ran with ``--record`` against the rebuilt release, with
``[frozen]`` keeping ``base_layers``, ``pins``, ``pin_order`` and
``outline``::

    PASS  frozen       4 of 4 items passed, 227 s
    SIGNOFF PASS ccal_rehearsal_grade2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ccal_rehearsal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures are listed below.

=================================  ==============  ==============
Figure                             Grade 1         Grade 2
=================================  ==============  ==============
Cells added, removed, resized,     0               0
moved
Nets rerouted                      40              40
Setup (SS) / hold (FF)             +89.7 / +7.7    +15.8 / +7.7
Logic power                        16.73 mW        18.27 mW
Touched paths, flow's extraction   --              +74.1 ps setup,
                                                   +24.8 ps hold
=================================  ==============  ==============

Hold fell from +7.9 to +7.7 ps at FF; the touched paths were timed at
grade 2 only, since grade 2 binds setup and hold does not depend on the
grade.

5 Own checks
============

The checks of the change, on the changed netlist and the patched RTL, are
listed below.

==============================================  ======================================
Check                                           Result
==============================================  ======================================
Bench on the patched RTL, 12 runs               pass, ``mask_saturation`` included
(``make metal-bench``)
Scan shift through the changed netlist          SCAN PASS, 5 x 1,468 and 3 x 1,467
Reset simulation on the patched RTL             RESET PASS, 9 of 9
Floorplan check of the changed layout           880 spare cells on their sites,
                                                farthest register 24.2 um
Equivalence script, changed netlist against     EQUIVALENT, on 8 threads
the patched RTL (``make metal-equiv``)
==============================================  ======================================

The equivalence script (DR-54) renames the four spare flops that carry
``irq_sat_mask`` after the registers of the patched RTL, from the spare
map, since the checker pairs registers by name before behaviour. On 8
threads it decided::

    renamed u_spare[15].u_island.g_flop_1.u_flop_1 to u_ingest.ctrl_irq_sat_mask[3]$_DFFE_PP_
    Verdict: EQUIVALENT (exit 0)
    equivalence: PASS

On the 1.3 rehearsal it gave no answer on 4 threads, with or without the
names, and on 4 threads it gave none on the unchanged 1.3 netlist either,
which it proves on 8 in 30 s. The script states that it decides a full
build's final netlist and a change's with the rename map on 8 threads or
more, and an undecided verdict fails it.

6 Faults of the metal edit (DR-55)
==================================

Each guard that no edit entry can reach was seen to stop, on this
rehearsal's data and before on the 1.3 rehearsal's. ``make
metal-edit-moved-bad`` moves one placed cell by three sites after the
entries and before the checks, and ``metal-edit-resized-bad`` gives one
used spare its other drive::

    FAIL  instance _050256_ changed from INVx1_ASAP7_75t_L 205038 52650 MX PLACED to INVx1_ASAP7_75t_L 205200 52650 MX PLACED
    metal edit: 1 faults, nothing written
    FAIL  instance u_spare\[23\].u_island.g_nand_3.u_nand_3 changed from NAND2x2_ASAP7_75t_L 132948 91530 MX FIRM to NAND2x1_ASAP7_75t_L 132948 91530 MX FIRM
    metal edit: 1 faults, nothing written

``metal-timing-bad`` raises the setup uncertainty 50 ps past the last
round's worst touched slack and runs both rounds in a scratch folder; the
change must stop on a negative touched slack of the round kept::

    metal timing: no repair for setup -50.0 ps at u_spare[19].u_island.g_flop_1.u_flop_1/D: no free g_repair.u_repair within 15 um
    metal change: 144.9 ps missing from the margins in round 1, 147.0 in round 2
    metal change: round1 kept
    metal change: setup -41.8 ps at u_spare[19].u_island.g_flop_0.u_flop_0/D

A margin above the touched slack would not do, since margins do not change
the slack; the raised uncertainty does. The change's own results were left
as they were (final DEF digest unchanged).
