.. ----------------------------------------------------------------------
.. run35_narrow_release.rst    Release 1.7: the derivative's layout and sign-off
.. ----------------------------------------------------------------------

=========================================================
Run 35: the derivative's release layout and its sign-off
=========================================================

1 Builds
========

The ``rows`` arrangement of run 34 was built four times from the same
synthesis (49,598 cells) on 8 threads, each time to the GDS and views, and
signed off at both grades.

====  ==================================================  ==============================================
Build Change                                              Found by
====  ==================================================  ==============================================
1     ``rows`` as in run 34, workspace pins west          floorplan check: the workspace's pins faced
                                                          4 um against the correlation store's back
2     workspace MY, pins east; port nets marked           grade 2 sign-off: ``electrical`` failed,
      do-not-touch before the placement repair            ``port_buffers: 4 ports meet logic with no
                                                          buffer`` (``s_axis_tdata[40]`` to ``[45]``)
3     port nets marked as soon as the flow buffers the    ``make sram-nets``: the capture pair's address
      ports, before the timing-driven global placement    and write nets reach both stores
4     a buffer of its own for each store's shared pins;   the gate-level bench: the simulator warned that
      buffer and net named alike                          ``sram_tree_*`` names an instance and a net
5     buffer and net named apart (release layout)         --
====  ==================================================  ==============================================

Build 2 still failed ``port_buffers`` on four ports, since the buffers
were taken out by the timing-driven global placement, before the repair
at which the nets were marked; from build 3 every port meets a buffer.
The release layout's digests are ``eco/narrow_1_7.sha256``, and its
abstract is byte-equal to the full size's.

2 Sign-off
==========

Both configurations ran on build 5 with ``--record``::

    SIGNOFF OPEN ccal_narrow (not signed off): 27 passed; open: power, ir, goals; not applicable: frozen, antenna, levels, record
    SIGNOFF OPEN ccal_narrow_grade2 (not signed off): 25 passed; open: power, ir, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The open items are sign-off's power and drop checks and the logic power
goal, which stop before they measure::

    error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero

The locked macro power table names the 256 x 64 and 256 x 128 macros,
which the derivative does not hold, and a configuration can only add to
it. They stand as ``tool:`` rows in ``signoff/pending``. The two stand-in
configurations run the same checks with the derivative's table
(``fakeram7_256x32`` 1.25 mW, ``fakeram7_128x64`` 1.5 mW) and the 2 % limit,
with ``--only power,ir,goals``::

    ccal_narrow_supply         power_mw=87.755 logic_power_mw=17.211   drop/VDD 1.0503 %, drop/VSS 1.0348 %
    ccal_narrow_supply_grade2  power_mw=94.314 logic_power_mw=18.809   drop/VDD 1.1483 %, drop/VSS 1.1041 %

On the first floorplan (build 1) the grade 2 stand-in gave 94.2 mW, of
which 75.5 mW in the SRAMs, and 1.12 % on VDD and 1.22 % on VSS. With the
SRAMs 10 % higher the bound is 1.263 % and 1.215 % (``make ir-estimate``).
No lever of the plan was needed, and the M9 straps are unchanged.

3 Figures
=========

The figures of the release layout are listed below, from sign-off and
the own checks.

==========================================  ==========================
Figure                                      Value
==========================================  ==========================
Setup at SS, grade 1 / grade 2              +92.4 / +18.4 ps
Hold at FF / SS                             +8.4 / +25.7 ps
Shift setup, grade 1 / grade 2 bound        +113.6 / +39.6 ps
Port register skew                          8.5 ps
Register mean insertion, SS / FF            168.7 / 115.2 ps
Register arrival spread, SS / FF            24.4 / 21.2 ps
Cones at grade 1 / grade 2                  142.5 / 68.5 ps
Placed logic cells, SLVT                    54,197, 12.9 %
Utilization, placed / final                 56.6 / 57.7 %
Farthest register from a spare island       23.9 um
Shared store nets, worst setup, grade 2     117.2 ps (``u_cpl1``)
Coverage, lines / branches                  99.2 / 97.2 %
Mutants, all / control                      29 of 30, 17 of 20
Faults of the own checks                    11 of 11
Committed views equal to the rebuilt        9 of 9
==========================================  ==========================

Every own check passed on the release layout: the floorplan check at
placement and at the end (15 macros judged), the scan shift and chain
description, nine reset runs and the gating simulation on the derivative's
RTL copy, the abstract and its equality to the full size's, the four
models, the clock tree, the cones, the power breakdown, the drop estimate,
the bench on the RTL and the final netlist at 434 cycles a solve, and the
nine mutants of the change. The derivative's whole-die DRC with the flow's
deck was not run.
