.. ----------------------------------------------------------------------
.. release_notes.rst    Release notes of Organettor-CCAL 1.0
.. ----------------------------------------------------------------------

==================================
Organettor-CCAL 1.0 release notes
==================================

1 Release
=========

Organettor-CCAL 1.0 is the routed ``ccal`` hard macro, released at commit
a3945e0. It contains the RTL as frozen at commit 3352733 (LANES = 4,
outline 212.22 x 141.48 um), the layout built from that RTL, and the
hand-off views of the layout. At that commit the layout was built and
signed off by ``make signoff`` from an empty build folder (run 9), and the
release run of the sign-off passed on the same build. Its figures equal
those recorded by run 8. The ports are defined in the
Organettor-CCAL interface document, and the block's placement, timing,
reset and power in the Organettor-CCAL integration notes.

2 Hand-off views
================

``make views`` writes the views into ``build/ccal/views/``, and ``make
chains`` adds the scan chain description. Each view and the project's
check that holds it are listed below.

=========================  ===========================================  ======================================
File                       Contents                                     Check
=========================  ===========================================  ======================================
``ccal.gds``               Layout, SRAMs as empty cells                 ``make check-floorplan`` (placed and
                                                                        final layout: keep-out, pins, macros,
                                                                        chains, bit slices)
``ccal.lef``               Abstract: outline, pins, M9 supply straps,   ``make check-lef``
                           obstructions, keep-out free below M8
``ccal_ss_func.lib``,      Timing models at SS and FF, functional and   ``make check-models``
``ccal_ss_shift.lib``,     shift modes
``ccal_ff_func.lib``,
``ccal_ff_shift.lib``
``ccal.v``                 Scan-inserted final netlist                  ``make scan-sim-final``,
                                                                        ``make equiv-final``
``ccal_chains.txt``        Scan chain description                       ``make check-chains``
``ccal.spef``              Parasitics of the final layout               ``make clock-tree`` (insertion delay
                                                                        and skew at SS and FF)
``ccal_func.sdc``,         Constraints of each mode                     Sign-off run
``ccal_shift.sdc``
=========================  ===========================================  ======================================

``make reset-sim`` holds the reset behaviour of the interface document
(section 6) in both release orders of the reset synchronizer. The pin
positions and supply straps of the abstract are tabled in the
Organettor-CCAL pin table.

The abstract, the four timing models, both constraints files and the chain
description are committed under ``views/``, and sign-off holds each
committed copy to the one just built (Liberty within 1%).

3 Sign-off
==========

Run 9 ended as follows, with every own check of the target passing on
the final layout, netlist and views::

    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  faults       11 of 11 items passed, 691 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ccal: 31 passed; not applicable: frozen, antenna, levels

The release run of the sign-off on the same build::

    PASS  faults       11 of 11 items passed, 717 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ccal: 31 passed; not applicable: frozen, antenna, levels

The main figures of run 9 are given below.

=================================  ==================  ================================================
Figure                             Limit               Run 9
=================================  ==================  ================================================
Setup slack, SS 0.63 V 100 C       >= 0 at 813.8 ps    +28.6 ps, TNS 0
Hold slack, FF                     >= 0                +9.1 ps (scan shift paths)
Hold slack, SS                     >= 0                +27.1 ps
Shift mode at 10 ns                >= 0                +90.2 ps setup (SS), +9.1 ps hold (FF)
Instances                          100,000             49,638 synthesized, 55,918 placed
Utilization                        54% at the start    57.7% final
SLVT share of logic cells          <= 35%              10.9%
Throughput at LANES = 4            <= 480 cycles       434 cycles a solve
Static IR drop per rail            <= 2%               1.53% (estimate)
Power, workload at SS              none                58.2 mW (estimate)
DRC, LVS, routing                  clean               clean on sign-off's 66 windows
Clock insertion, SS                none                153.2 to 180.6 ps, skew 27.5 ps
Clock insertion, FF                none                98.2 to 120.8 ps, skew 22.6 ps
Scan chains                        8                   1,457 or 1,458 flops each
Coverage, lines and branches       90%                 99.2% and 97.0%
Mutants caught, all and control    26/30, 14/20        29/30, 17/20
Fault entries caught               each                11 of 11
=================================  ==================  ================================================

4 Known limitations
===================

The following items are open in 1.0.

* The flow's KLayout deck run over the whole die reports markers from M4
  up, in rule classes that sign-off counts as stock: errors of the deck
  itself, the via arrays of the supply stacks, and tip and parallel-run
  rules on M4 and M5 that the platform's technology LEF does not pass to
  the router. None of them was fixed, and the front-end and V0 to M3 rules
  did not complete over the whole die. The verdict is that of sign-off's
  deck, which covers 66 of the die's 330 windows a run.
* Hold at FF is +9.1 ps, set by scan shift paths. The hold round on the
  routed layout holds every end to 10 ps by the flow's extraction, and
  sign-off reads up to 0.9 ps less.
* Mutants 4 and 104 survive the bench, and the equivalence checker reached
  no verdict on either within 900 s.
* The timing models ask up to 14 ps (SS) and 8 ps (FF) more hold of
  ``s_axis_tdata`` than the block needs, because the timer that writes
  them lowers the delay of a cell whose two inputs switch together.
* The SRAMs have typical timing views only and no layout. Power and IR
  drop are therefore estimates, and the SRAMs are black boxes at DRC and
  LVS.
* The equivalence proof of the netlist to the RTL lets an unknown of the
  RTL take any value, because about 10,000 datapath registers have no
  reset. With unknowns held free, the proof did not finish within
  15 minutes.
* The design has one level, so sign-off's timing of a hierarchy
  flattened across its levels does not apply to it.
