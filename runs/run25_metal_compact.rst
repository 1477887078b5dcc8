.. ----------------------------------------------------------------------
.. run25_metal_compact.rst    Metal-only change rehearsed on the compact outline
.. ----------------------------------------------------------------------

==========================================================
Run 25: metal-only change rehearsed on the compact outline
==========================================================

1 Base
======

The derivative has its own release digests, rehearsal patch and sign-off
configuration (DR-64), which the metal-only flow takes from the outline's
settings, as listed below.

=========================  ===========================  ===================================
Setting                    Full size                    Compact
=========================  ===========================  ===================================
``OUTLINE_METAL_BUILD``    ``build/metal``              ``build/metal_compact``
``OUTLINE_METAL_DIGESTS``  ``eco/release_1_4.sha256``   ``eco/compact_1_5.sha256``
``OUTLINE_METAL_PATCH``    ``eco/rehearsal_rtl.patch``  ``eco/compact_rehearsal_rtl.patch``
``OUTLINE_METAL_DESIGNS``  ``design design_grade2``     ``design``
=========================  ===========================  ===================================

``make OUTLINE=compact metal-digests`` wrote ``eco/compact_1_5.sha256``
from the compact layout of 9374b89, whose layout inputs are the release's,
and ``make OUTLINE=compact metal-release`` rebuilt it in
``build/metal_compact/base`` on 8 threads and matched::

    6_final.def: OK
    6_final.v: OK

The clean release build of run 24 matched the same digests. A trial of the
flow on an earlier compact layout had shown the plumbing and is not kept.

2 Change and mapping
====================

The change is run 21's: ``irq_sat_mask``, control bits 41:38, four flops
with their load enable and reset, and the mask on flag 3's interrupt. The
mapper stopped on the trial layout's ``spare_used`` entries and printed
those of the release's grid, which ``eco/compact_rehearsal_rtl.patch``
holds (islands 13, 14, 18, 19, 22 and 29)::

    spare_map.py: spare_used entries of build/metal_compact/src/rtl/ccal.v match the 19 spares chosen

The 19 spares are 4 flops, 5 inverters, 2 NAND2, 2 NOR2 and 6 OAI22, as on
the full size. The longest new connection is 68.3 um half perimeter, from
``ctrl_irq_sat_mask[2]``.

3 Edit, routing and timing
==========================

The edit list held 129 entries (15 nets, 57 connections, 57
disconnections). 40 nets were routed with every other net frozen and
spliced back::

    metal splice: 0 routing violations, 0 wiring faults, 0 antenna violations
    compare_nets: 53731 nets before, 53731 after; 53691 untouched nets byte-equal, 25 touched nets rewired, 0 faults

The touched paths, timed at grade 1 on the flow's extraction, need no
repair, and round 1 was kept::

    metal timing: touched setup 67.2 ps at u_ingest.ctrl_irq_error_en$_DFFE_PP_/D
    metal timing: touched hold 24.0 ps at u_ingest.in_data[30]$_DFFE_PP_/SI
    metal timing: whole layout setup 9.8 ps, hold 10.0 ps

4 Sign-off and own checks
=========================

The bench passed all 12 runs on the patched RTL, ``mask_saturation``
included (``make OUTLINE=compact metal-bench``). The equivalence script
renamed the four spare flops after the ``irq_sat_mask`` registers and
proved the changed netlist equal to the patched RTL on 8 threads::

    equivalence: PASS

``signoff/ccal_compact_rehearsal.toml`` ran whole with ``--record`` on
the change, beside the release build's compact sign-off, and ended as
follows::

    PASS  slack        42 of 42 items passed, 171 s
    PASS  frozen       4 of 4 items passed, 179 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  ir           2 of 2 items passed, 647 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS ccal_compact_rehearsal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen base layers, pins, pin order and outline had 0 changes. The
figures are compared below with the compact release's (sign-off's slack,
setup at SS and hold at FF).

====================================  ===============  ===============
Figure                                Release          Change
====================================  ===============  ===============
Setup                                 +18.1 ps         +18.1 ps
Hold, FF                              +9.1 ps          +9.4 ps
Logic power                           16.127 mW        16.131 mW
Drop, worst rail                      1.78 %           1.78 %
Touched paths, flow's extraction      --               +67.2 ps setup,
                                                       +24.0 ps hold
====================================  ===============  ===============

5 Reproduction
==============

From a clean build folder::

    make OUTLINE=compact NUM_CORES=8 synth floorplan place cts grt route eco recover final gds
    make OUTLINE=compact metal-digests     # and commit eco/compact_1_5.sha256
    make OUTLINE=compact metal-release metal-map
    make OUTLINE=compact metal-change metal-final metal-design metal-bench metal-equiv
    signoff run signoff/ccal_compact_rehearsal.toml

Where ``metal-map`` stops on the patch's entries, the entries that it
prints go into ``eco/compact_rehearsal_rtl.patch`` as a diff of a patched
copy of ``rtl/``.
