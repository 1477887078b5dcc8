.. ----------------------------------------------------------------------
.. run22_metal_compact.rst    Metal-only change tried on the compact layout
.. ----------------------------------------------------------------------

==============================================================
Run 22: metal-only change tried on the compact derivative
==============================================================

1 Base
======

The compact layout is not final, so the rehearsal of run 21 was tried on
a trial build of it (DR-64). The metal flow takes its build folder,
digests, RTL patch and design files from the outline's settings, as
listed below.

=========================  ===========================  ===================================
Setting                    Full size                    Compact
=========================  ===========================  ===================================
``OUTLINE_METAL_BUILD``    ``build/metal``              ``build/metal_compact``
``OUTLINE_METAL_DIGESTS``  ``eco/release_1_4.sha256``   ``eco/compact_1_5.sha256``
``OUTLINE_METAL_PATCH``    ``eco/rehearsal_rtl.patch``  ``eco/compact_rehearsal_rtl.patch``
``OUTLINE_METAL_DESIGNS``  ``design design_grade2``     ``design``
=========================  ===========================  ===================================

The trial build was made at 5ecac8b in ``build/compact_trial`` on 8
threads, and ``make metal-digests`` wrote ``eco/compact_1_5.sha256`` from
it with a note in its header that marks the digests as a trial's. An
earlier build of the same layout files at e4eaa69 gave the same two
digests. ``make OUTLINE=compact metal-release`` then rebuilt the layout
in ``build/metal_compact/base`` at 8a1e036, and it matched::

    6_final.def: OK
    6_final.v: OK

2 Change and mapping
====================

The change is run 21's, with the same function and bench. The mapper
stopped on the full-size grid's ``spare_used`` entries and printed those
of the compact grid, which ``eco/compact_rehearsal_rtl.patch`` now holds
(islands 12, 14, 19, 20, 22, 23, 29 and 30)::

    spares used 19: INV 5, NAND2 2, NOR2 2, OAI22 6, flop 4
    spare_map.py: spare_used entries of build/metal_compact/src/rtl/ccal.v match the 19 spares chosen

The four flops of ``irq_sat_mask`` stand in islands 19 and 20. The
interrupt register keeps its old cone but for pin A1 of ``_081576_``,
which takes the new logic. The longest new connection is 90.0 um half
perimeter, from ``ctrl_irq_sat_mask[0]``, where run 21's longest new net
was 72.5 um.

3 Edit, routing and timing
==========================

The edit list held 129 entries (15 nets, 57 connections, 57
disconnections). 41 nets were routed with every other net frozen and
spliced back::

    metal splice: 0 routing violations, 0 wiring faults, 0 antenna violations
    compare_nets: 53454 nets before, 53454 after; 53413 untouched nets byte-equal, 26 touched nets rewired, 0 faults

The longest rerouted net is ``_012334_`` (109.9 um) and the longest new
net ``eco_n2`` (47.3 um). The touched paths, timed at grade 1 on the
flow's extraction, need no repair, and round 1 was kept::

    metal timing: touched setup 122.9 ps at u_spare[19].u_island.g_flop_1.u_flop_1/D
    metal timing: touched hold 21.9 ps at u_ingest.in_data[24]$_DFFE_PP_/SI
    metal timing: whole layout setup 20.2 ps, hold 10.1 ps

4 Sign-off and own checks
=========================

``make OUTLINE=compact metal-design`` wrote ``build/metal_compact/design.json``
for the patched copy. Sign-off ran the frozen and slack checks of
``signoff/ccal_compact_rehearsal.toml`` (4 threads) and, for the figures
before the change, the slack check of ``signoff/ccal_compact.toml`` on
the rebuilt base::

    PASS  frozen       4 of 4 items passed, 91 s
    PASS  slack        42 of 42 items passed, 286 s

The figures are compared below (sign-off's slack, setup at SS and hold
at FF).

====================================  ===============  ===============
Figure                                Trial base       Change
====================================  ===============  ===============
Cells added, removed, resized, moved  --               0
Nets rerouted                         --               41
Worst setup, recovery of ``rst_n``    +18.6 ps         +18.4 ps
Worst register setup                  +27.7 ps         +27.7 ps
Hold                                  +9.7 ps          +9.7 ps
Touched paths, flow's extraction      --               +122.9 ps setup,
                                                       +21.9 ps hold
====================================  ===============  ===============

The bench passed all 12 runs on the patched RTL, ``mask_saturation``
included. The equivalence script renamed the four spare flops after the
``irq_sat_mask`` registers and proved the changed netlist equal to the
patched RTL on 8 threads in 30 s::

    renamed u_spare[20].u_island.g_flop_0.u_flop_0 to u_ingest.ctrl_irq_sat_mask[0]$_DFFE_PP_
    equivalence: PASS

5 Reproduction
==============

The sequence below repeats the rehearsal from a clean build folder. On
the final compact layout the build folder is the outline's own, and the
digests are written without a note::

    make OUTLINE=compact clean
    rm -rf build/metal_compact
    make OUTLINE=compact NUM_CORES=8 synth floorplan place cts grt route eco recover final gds
    make OUTLINE=compact metal-digests
    git commit eco/compact_1_5.sha256
    make OUTLINE=compact metal-release
    make OUTLINE=compact metal-map
    make OUTLINE=compact metal-change
    make OUTLINE=compact metal-final
    make OUTLINE=compact metal-design
    make OUTLINE=compact metal-bench
    make OUTLINE=compact metal-equiv
    signoff run signoff/ccal_compact_rehearsal.toml --only frozen,slack -j 4 --out build/so_compact_rehearsal

The trial used ``BUILD=build/compact_trial`` on the build and on
``metal-digests``, with ``METAL_DIGEST_NOTE`` set. Where ``metal-map``
stops on other ``spare_used`` entries, the patch must take those it
prints. The hunk of ``spare_used`` changes its length with the number of
islands, so the patch is written again as a ``git diff`` of a copy of
``rtl/`` with ``eco/rehearsal_rtl.patch`` applied and the entries
replaced, under the same header, and ``metal-map`` is run once more.

Note that ``make -n`` of a stage or of ``metal-release`` runs the stage
recipes' recursive make and writes their stamps, so a later build keeps
stages that never ran. After such a look the build folder must be
removed.

6 Not run
=========

The whole sign-off run, the scan shift, reset simulation and floorplan
check of the changed layout and the ``metal-*-bad`` targets were not run
on the compact outline. The compact outline has no grade 2, so the
change was timed and signed off at grade 1 only.

The floorplan check of the trial base fails on the reach of the spare
islands alone, which the layout at e4eaa69 already shows::

    FAIL  farthest register from a spare island 28.9 um (gen_lane\[3\].u_lane.gen_acc\[11\].acc_im\[9\]$_DFF_P_), over 25.0 um
    ok    880 spare cells of 40 islands on their sites
