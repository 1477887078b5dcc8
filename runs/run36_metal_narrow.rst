.. ----------------------------------------------------------------------
.. run36_metal_narrow.rst    Metal-only change rehearsed on the narrow derivative
.. ----------------------------------------------------------------------

===============================================================
Run 36: metal-only change rehearsed on the narrow derivative
===============================================================

1 Base
======

The narrow derivative carries the function of release 1.6, so the
rehearsal's change (``irq_sat_mask``) goes onto the 1.6 sources. The
metal-only flow takes the derivative's settings from the metal section
of ``flow/outline_narrow.mk``, listed below against the other outlines.

=================================  ===========================  ===================================  ===========================================
Setting                            Full size                    Compact                              Narrow
=================================  ===========================  ===================================  ===========================================
``OUTLINE_METAL_BUILD``            ``build/metal``              ``build/metal_compact``              ``build/metal_narrow``
``OUTLINE_METAL_DIGESTS``          ``eco/release_1_4.sha256``   ``eco/compact_1_5.sha256``           ``eco/narrow_1_7.sha256``
``OUTLINE_METAL_SOURCE_PATCHES``   --                           --                                   the 1.6 RTL, bench and model patches
``OUTLINE_METAL_WRAPPERS``         --                           --                                   the two wrappers of ``rtl/narrow``
``OUTLINE_METAL_PATCH``            ``eco/rehearsal_rtl.patch``  ``eco/compact_rehearsal_rtl.patch``  ``eco/narrow_rehearsal_rtl.patch``,
                                                                                                     ``eco/narrow_rehearsal_spares.patch``
``OUTLINE_METAL_BENCH_PATCH``      (``rehearsal_bench.patch``)  (``rehearsal_bench.patch``)          ``eco/narrow_rehearsal_bench.patch``
``OUTLINE_METAL_SWAPS``            (numerics)                   (numerics)                           ``+test=malformed:+test=mask_saturation``
``OUTLINE_METAL_KEEP_PATHS``       --                           --                                   ``sts_irq_clear:u_status.irq_q``
``OUTLINE_METAL_MACROS``           --                           --                                   ``fakeram7_256x32 fakeram7_128x64``
``OUTLINE_METAL_DESIGNS``          ``design design_grade2``     ``design``                           ``design``
=================================  ===========================  ===================================  ===========================================

The change's copy is therefore made as ``make narrow-src`` makes the
derivative's sources, and the rehearsal's patches go on top. The
rehearsal is the derivative's default change (``METAL_CHANGE``), and
``make -n`` of ``metal-patch`` and thirteen other metal targets prints the
same commands as before for the full size and the compact outline under
both changes.

``make OUTLINE=narrow metal-release`` rebuilt the release in
``build/metal_narrow/base`` from a source copy of its own, on 8 threads,
and matched the digests taken at db218ce::

    6_final.def: OK
    6_final.v: OK

2 Change
========

Control bits 41:38 are still ignored in release 1.6, whose fields are
``error_clear`` (45:42) and ``irq_clear_only`` (46). The function goes
into ``eco/narrow_rehearsal_rtl.patch`` and the derivative's
``spare_used`` entries into ``eco/narrow_rehearsal_spares.patch``, as
release 1.6 did with its own patches. Flag 3's interrupt event
(``sat_event``, the sent beat with a saturation kind left open) is kept
as one net through synthesis, so that the change enters flag 3's rise
gate from that net alone and leaves the ``sts_irq_clear`` path as it is.

The bench patch adds the saturation field after 1.6's ``error_clear`` and
``irq_clear_only`` arguments of the added control packets and steps, and
the controller of the workload runs repeats the committed mask in its
packets. ``mask_saturation`` takes the place of ``malformed`` in the
sign-off design file. Numerics carries cases of 1.6, and the malformed
case is still played by ``mask_ingest``, whereas ``backpressure`` is the
only run that holds the result port.

3 Mapping
=========

``make OUTLINE=narrow metal-map`` cut the interrupt's cone at one pin::

    u_status.irq_q$_DFF_P_/D takes its new next state at _059273_/B (OA211x2_ASAP7_75t_L) from u_status.sat_event
    spare_map.py: spare_used entries of build/metal_narrow/src/rtl/ccal.v match the 18 spares chosen

The spares taken (``make OUTLINE=narrow metal-spares``) are listed by
island and kind below.

======  ====  =====  ====  ===  =====
Island  Flop  NAND2  NOR2  INV  OAI22
======  ====  =====  ====  ===  =====
13      0     1      0     0    2
18      2     1      0     0    2
19      2     0      0     0    0
22      0     0      0     2    0
27      0     0      0     1    0
28      0     0      2     1    0
34      0     0      0     0    2
======  ====  =====  ====  ===  =====

These are 18 spares (4 flops and 14 gates) over seven islands. The
longest new connection is 71.7 um half perimeter.

The RTL without the kept net was mapped first, on the derivative's
previous layout (digests of 3c3c541). Mapped freely, it took 23 spares
and read ``sts_irq_clear`` behind two hold buffers (touched setup
-145.4 ps at grade 2). With the port's path kept, it took 32 spares and
``sts_irq_clear`` passed three spare gates (-68.1 ps). With the kept net
the mapping on the release layout is the same with and without the kept
path, which stays set as in release 1.6.

4 Edit, routing and timing
==========================

The edit list held 124 entries (14 nets, 55 connections, 55
disconnections). 41 nets (14 new, 27 rewired) were routed with every
other net frozen and spliced back::

    metal splice: 0 routing violations, 0 wiring faults, 0 antenna violations
    compare_nets: 57245 nets before, 57245 after; 57204 untouched nets byte-equal, 27 touched nets rewired, 0 faults

The touched paths, timed at grade 2 on the flow's extraction, need no
repair, and round 1 was kept::

    metal timing: touched setup 44.8 ps at u_spare[18].u_island.g_flop_1.u_flop_1/D
    metal timing: touched hold 28.1 ps at u_output.sent_tag_q[2]$_DFF_P_/SI
    metal timing: whole layout setup 11.9 ps, hold 10.0 ps

``make OUTLINE=narrow metal-touched`` gives the figures below on
sign-off's extraction (ps).

====================================  ==============  ==============  ==============  ==============
Path                                  Grade 1, SS     Grade 1, FF     Grade 2, SS     Grade 2, FF
====================================  ==============  ==============  ==============  ==============
``sts_irq_clear`` to ``irq_q``        +141.6, +46.7   +224.7, +20.2   +67.6, +46.7    +150.7, +20.2
``sts_irq_clear`` to ``error_q[3]``   +150.3, +71.8   +231.0, +32.1   +76.3, +71.8    +157.0, +32.1
Worst touched net                     +125.9, +65.8   +444.6, +27.8   +51.9, +65.8    +370.7, +27.8
====================================  ==============  ==============  ==============  ==============

The worst touched setup ends at a new mask register's input. The cones,
judged at 0 ps, keep 51.9 ps at grade 2. The largest losses on the
flow's extraction are the scan links out of the taken spare flops (557.6
to 445.7 ps) and the packet kind to the control registers (189.6 to
135.7 ps), whose commit signal now also drives the mask registers.

5 Sign-off and own checks
=========================

The bench of the change passed its twelve runs on the patched RTL and on
the changed netlist, ``mask_saturation`` included, at 434 cycles a solve::

    bench: saturation kinds 0 to 3 masked 6 3 1 3 times, alone open under a mask 1 1 1 1
    bench: events met a saturation mask commit at the next edge 7 and at its own edge 1 times; flag 3 interrupted alone after the reset

On the unchanged 1.6 RTL the same run fails, on ``sts_irq`` at cycle 4396.
``signoff/ccal_narrow_rehearsal.toml`` ran whole with ``--record`` on 6
threads::

    PASS  frozen       4 of 4 items passed, 206 s
    PASS  equiv        6 of 6 items passed, 669 s
    PASS  bench        15 of 15 items passed, 774 s
    OPEN  power        0 of 1 items passed, 821 s
    OPEN  ir           0 of 1 items passed, 821 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN ccal_narrow_rehearsal (not signed off): 26 passed; open: power, ir, goals; not applicable: antenna, rebuilt, levels, faults, record

Power, drop and the logic power goal stop on the locked macro power
table, as for the derivative's own configurations (``signoff/pending``).
The figures of the run are given below.

=========================================  ================
Figure                                     Change
=========================================  ================
Setup, SS, grade 1                         +92.4 ps
Hold, FF                                   +8.45 ps
Frozen base layers, pins, pin order,       0 changes each
outline
Mutants, all and control                   29/30, 17/20
Wire length                                441,318 um
=========================================  ================

``make OUTLINE=narrow metal-own-checks`` passed the floorplan (spare
cells on their sites, farthest register 23.9 um, utilization 57.7 %,
SLVT 12.9 %), the scan shift and chain description, the reset and gating
simulations, the abstract (byte-equal to ``views/ccal.lef``), the four
models, the cones at 0 ps, the touched paths and the equivalence of the
changed netlist to the patched RTL (4 threads). Three checks failed, each
on the power figures, which no sign-off run of the change holds:

- ``power-breakdown`` and ``ir-estimate`` read the release's stand-in
  configurations (``ccal_narrow_supply``), since the change's settings
  name no folder of their own. Once those runs were complete they passed
  (17.211 mW, drop bound 1.263 % VDD), but on the release's figures.
- ``clock-tree`` did not read the release's power file
  (``instance power line not read: u_cpl1.u_macro_1 fakeram7_256x32``).
  Without the power part it passed: register mean insertion 168.70 ps at
  SS and 115.26 ps at FF, inside both windows.

6 Open
======

The change's power and drop are not measured. A stand-in configuration
of the change, run with ``--only power,ir,goals``, and a power folder of
the change in the own checks' settings would close this. The flow's
1.6 digest check (``metal-change-check``) does not apply, since the
rehearsal has no released changed layout.

The first mappings met three faults of the flow's scripts, each on a
name that no 1.6 change had used. The change as mapped meets none of
them, and the scripts are unchanged. The mapper looks up a chosen base
net with escaped brackets again (``u_status.error_left\[3\] is not in
the final DEF``), and on the release layout the RTL without the kept net
still stops there. The scratch route matches its list of touched nets
against the database's escaped names, so such a net is frozen and left
unrouted. The edit check compares a base pin that the list rewires under
a key that Tcl quotes when the cell name holds ``$`` (a register), and
reports the pin as moved.

7 Reproduction
==============

From a clean ``build/metal_narrow``::

    make OUTLINE=narrow metal-release
    make OUTLINE=narrow BUILD=$PWD/build/metal_narrow/base views
    make OUTLINE=narrow NUM_CORES=4 metal-base-check metal-map metal-change metal-final metal-views metal-design
    make OUTLINE=narrow NUM_CORES=4 metal-model metal-bench metal-bench-netlist
    signoff run signoff/ccal_narrow_rehearsal.toml -j 6 --out build/signoff/ccal_narrow_rehearsal
    make OUTLINE=narrow NUM_CORES=4 metal-own-checks

Where ``metal-map`` stops on the spares patch's entries, the entries that
it prints go into ``eco/narrow_rehearsal_spares.patch``.

6 Route checked for short parallel runs
=======================================

The derivative's changes take the check of run 33
(``METAL_SHORT_RUN_ROUNDS = 6`` in its settings), so the change was routed
again from the same edit list (``make OUTLINE=narrow metal-change
metal-final metal-views metal-design``). The new M4.S.5 and M5.S.5 places
on routed nets went 38, 10, 0 over three checks::

    rule      release   change   new  on_routed
    M4.S.5       5330     5330     0          0
    M5.S.5       1420     1418     0          0

    metal edit: 124 entries (14 net, 55 connect, 55 disconnect), 41 nets to route, 14 removed
    metal splice: 0 routing violations, 0 wiring faults, 0 antenna violations
    compare_nets: 57245 nets before, 57245 after; 57204 untouched nets byte-equal, 27 touched nets rewired, 0 faults

Sign-off then ran again on that layout with ``--record`` on 4 threads::

    SIGNOFF OPEN ccal_narrow_rehearsal (not signed off): 26 passed; open: power, ir, goals; not applicable: antenna, rebuilt, levels, faults, record

Base layers, pins, pin order and outline had 0 changes, setup +92.4 ps
and hold +8.45 ps. ``make metal-touched`` on its extraction gave the
touched paths below, with 246 untouched nets coupled to them by 0.1 fF or
more.

====================================  ==============  ==============
Path                                  Grade 1         Grade 2
====================================  ==============  ==============
Touched, setup at SS                  +122.8 ps       +48.8 ps
Touched, hold at FF                   +27.8 ps        +27.8 ps
Coupled neighbour, setup at SS        +101.1 ps       +27.1 ps
Coupled neighbour, hold at FF         +9.2 ps         +9.2 ps
``sts_irq_clear`` to ``irq_q``, SS    --              +150.9 ps setup
====================================  ==============  ==============

The whole-die deck was not run on this GDS; the check above runs the
deck's two rules alone.
