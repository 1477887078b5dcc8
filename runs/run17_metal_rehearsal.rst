.. ----------------------------------------------------------------------
.. run17_metal_rehearsal.rst    Metal-only change rehearsed on release 1.3
.. ----------------------------------------------------------------------

=============================================
Run 17: metal-only change on the 1.3 release
=============================================

1 Base
======

``make metal-release`` rebuilt the release from the committed files on 8
threads in ``build/metal/base``, and its final DEF and netlist matched
``eco/release_1_3.sha256``::

    6_final.def: OK
    6_final.v: OK

2 Change and mapping
====================

The change is ``irq_sat_mask`` (specification, 13.6), given as
``eco/rehearsal_rtl.patch`` and ``eco/rehearsal_bench.patch``. The cone
finder found four added registers (``u_ingest.ctrl_irq_sat_mask[3:0]``)
and one changed register, ``u_status.irq_q`` on the ``sts_irq`` port
path. The interrupt register keeps its old cone but for one input pin of
an OA331 gate, which takes the new logic, so no spare gate stands on the
path from ``sts_irq_clear``. The synthesized cone had 20 gates, 15 after
nets of the base were reused and inverters were folded into the gates
before them. The spares used are listed below.

============  =====  ==========================================
Kind          Count  Use
============  =====  ==========================================
Flop          4      The mask registers (islands 15 and 19)
OAI22         6      Load enable and reset of the four flops, and
                     the flag 3 event
Inverter      5
NAND2x2       2
NOR2x2        2
============  =====  ==========================================

The 19 spares came from islands 14, 15, 19, 20, 23, 28 and 29, and the
RTL patch's ``spare_used`` entries equal the mapper's choice. The first
entries of the patch, written on a trial layout, differed, and the mapper
stopped and printed the entries for the release layout, as it must.

3 Edit, routing and timing
==========================

The edit list held 129 entries (15 nets, 57 connections, 57
disconnections). 41 nets were routed in a copy of the layout with every
other net frozen, and spliced back with no routing, wiring or antenna
fault::

    metal splice: 0 routing violations, 0 wiring faults, 0 antenna violations
    compare_nets: 53791 nets before, 53791 after; 53750 untouched nets byte-equal, 26 touched nets rewired, 0 faults

The longest rerouted net is ``net1646`` (90.8 um), a base net that gained
loads, and the longest new net is ``eco_n13`` (75.5 um). On the flow's
extraction the touched paths have 116.5 ps of setup at SS (the ``D`` of
``u_status.irq_q``) and 25.9 ps of hold at FF, so no spare buffer was
needed and the first round was kept. The whole layout stays at 11.5 ps of
setup and 10.0 ps of hold in the flow's timing.

4 Sign-off
==========

``signoff/ccal_rehearsal.toml`` holds the locked limits, the power goal,
``[frozen]`` against the rebuilt release with ``keep = ["base_layers",
"pins", "pin_order", "outline"]``, and a design that names the patched RTL
and bench, with the change's run ``test=mask_saturation`` in place of the
numerics run, since sign-off takes at most 12 runs. Its first run passed
every check but the record, which had no row for the rehearsal::

    PASS  frozen       4 of 4 items passed, 223 s
    PASS  equiv        6 of 6 items passed, 224 s
    PASS  gatesim      24 of 24 items passed, 774 s
    PASS  rtl          7 of 7 items passed, 1043 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ccal_rehearsal: run once with --record, and commit it

The frozen figures are 0 cells added, removed, resized or moved and 41
nets rerouted. Setup is +14.7 ps at SS and hold +7.3 ps at FF, as in the
release, and the logic power is 15.85 mW.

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
                                                farthest register 22.8 um
==============================================  ======================================

Each check of the flow was also seen to fail on a faulty input on the
release: ``make metal-base-check-bad`` (a cell moved by one site),
``metal-edit-bad`` (eleven kinds of bad entry, an input of a base cell
left open among them), ``metal-map-bad`` (a gate of the cut cone turned
into another, and RTL without the ``spare_used`` entries),
``metal-splice-bad`` (a route moved by one track) and
``metal-compare-bad`` (one moved wire).

The project's own equivalence script was not run on the changed netlist.
On a trial layout it gave no answer on an edited netlist (no relation
between the registers), while sign-off's equiv and rtl passed; the cause
was not found. The repair with spare buffers was not needed here, and was
shown only with raised margins on a trial: two hold cells took the spare
flops from 25.7 to 39.6 and 36.4 to 66.0 ps, and a setup repair with the
SLVT buffer made setup worse and was not kept, because the buffer helps
only where it stands in the island of the gate that it serves.
