.. ----------------------------------------------------------------------
.. integration.rst    Notes for placing ccal in the chip
.. ----------------------------------------------------------------------

=================================
Organettor-CCAL integration notes
=================================

1 Block
=======

``ccal`` is one flat ASAP7 hard macro with six SRAMs inside, clocked by
``clk`` at 1,228.8 MHz. The chip carries one instance. Its ports and their
behaviour are defined in the Organettor-CCAL interface document, and its
arithmetic, floorplan and grid in the Organettor-CCAL specification.

2 Hand-off views
================

``make views`` writes the hand-off views of the routed block into
``build/ccal/views/``, and ``make signoff`` rebuilds them from a clean
checkout. The views are those of release 1.8, a new layout from synthesis of
the RTL, which holds the function of release 1.6 (section 11). The abstract
is byte-equal to that of every earlier release, and the timing models,
constraints, netlist, parasitics, GDS and chain description replace those of
1.6 (specification, section 18). The abstract, the timing models, the
constraints and the chain description are also committed under ``views/``,
and sign-off holds each committed copy to the one just built (Liberty within
1%). The GDS (83 MB), the netlist (6.9 MB) and the parasitics (72 MB) are
built only. The views of the two derivatives are written in the same way to
``build/ccal_compact/views/`` and ``build/ccal_narrow/views/`` and committed
under ``views/compact/`` and ``views/narrow/`` (sections 10 and 12). The
views are listed below.

========================  ===========================================================
File                      Contents
========================  ===========================================================
``ccal.gds``              Layout, SRAMs as empty cells of their macro names
``ccal.lef``              Abstract: outline, pins, M9 supply straps, obstructions on
                          M1 to M9, with the keep-out free below M8
``ccal_ss_func.lib``      Timing model at SS 0.63 V 100 C, functional mode
``ccal_ss_shift.lib``     Timing model at SS, shift mode
``ccal_ff_func.lib``      Timing model at FF, functional mode
``ccal_ff_shift.lib``     Timing model at FF, shift mode
``ccal.v``                Scan-inserted final netlist
``ccal.spef``             Parasitics of the final layout
``ccal_func.sdc``         Constraints of the functional mode at grade 1, as timed
                          at SS
``ccal_func_grade2.sdc``  Constraints of the functional mode at grade 2
``ccal_shift.sdc``        Constraints of the shift mode, as timed at SS
``ccal_chains.txt``       Scan chains: ports, lengths, parities and flop order
========================  ===========================================================

Each timing model is written in a session with its corner and mode alone,
from the constraints without the driving cell of the clock port, so that the
fast model keeps the fast clock-to-output times and no driver is counted
twice. The models carry the block's derates in their setup and hold checks
and none in their delays, so the chip's own 5% OCV derate must apply to the
instance. ``scan_en`` is held in both modes and has no arc. The scan flop's
checks on its data and scan inputs do not depend on ``scan_en``, so the two
modes' models differ only in the clock tree's fall delay and the minimum
period.

``make check-lef`` holds the abstract to the outline, the pin plan, the
supply straps and the keep-out. ``make check-models`` times each model in a
wrapper and the flat block at the same corner and mode, at a 20 ps input
slew and 4 fF, and compares setup, hold and clock-to-output at every port
and the insertion delay. No figure of a model may be more than 5 ps
optimistic. The models ask up to 14 ps (SS) and 8 ps (FF) more hold, and up
to 8 ps more setup, of ``s_axis_tdata`` than the block needs, because the
timer that writes them lowers the delay of a cell whose two inputs switch
together, and the timer of sign-off does not. The check allows up to 15 ps
of such pessimism. The constraints of each mode stand in ``constraints/``,
and ``flow/slices.tcl`` is the slicing script that places the lane
registers.

3 Placement in the chip
=======================

The block's outline is 212.22 x 141.48 um. Its supply pins are the M9 straps,
VDD and VSS pairs every 10.8 um, which the chip's grid should meet with vias
from its own M9 or above along their length. The keep-out in the southeast
corner (32.67 um square, 121 rows at the core's corner, and the margin to the
die edges, 174.15 to 212.22 um by 0 to 38.07 um of the outline) holds no
cells and no routing on M1 to M7, and is left for the process and thermal
monitor. The abstract is free of obstructions below M8 there. The monitor
is placed as a fixed macro inside the block's outline, so the chip's
placement check must accept that overlap of the two outlines. Its signal
routes enter from the south and east edges of the outline, because the
block's obstructions close the keep-out to the north and west. The block's
M8 ring and M9 straps cross the keep-out, so the monitor may have no shape
on M8 or M9 there, and the chip's own M8 and M9 may cross it too. The
monitor takes its supply from the chip on M1 to M7, from the south or east
like its signals.

The slicing script ``flow/slices.tcl`` runs in the flow before global
placement. It finds the lane registers by name (``gen_lane[L].u_lane.WORD[BIT]``
of the netlist), places each operand and accumulator bit on a free
site of its lane's columns, fixes it there, and writes every register's
name, site (x, y in um) and orientation to ``slices.txt`` in the flow's
results (4,272 registers). ``scripts/check_floorplan.tcl`` reads a DEF of
the block and that file (``CHECK_DEF``, ``CHECK_SLICES``,
``CHECK_OUTLINE=flow/outline_full.mk`` and ``CHECK_CONFIG=flow/config.mk``,
run by OpenROAD) and reports every sliced
register that is missing or off its site, together with the keep-out, pin
and chain checks. After a chip-level ECO of the block's cells the chip team
can run it on the block's DEF written from the chip database.

The port edges follow the data flow: the capture stream on the west edge,
next to the FFT's output registers, the result stream on the east edge north
of the keep-out, the status group, ``clk`` and ``rst_n`` on the north edge,
and the scan ports on the south edge west of the keep-out.

The position, layer and direction of every signal pin, and the supply
straps by net, are tabled in the Organettor-CCAL pin table, which ``make
pin-table`` writes from the abstract. The 1.6 um straps are those of the
grid, and the two 1.2 um straps of each net are the vertical sides of the
ring.

4 Timing
========

The port budgets are counted from the mean clock arrival at the block's
registers, as listed below, and hold at SS and FF with 5% OCV.

===================  ============  ============  ==========================
Ports                Input (ps)    Output (ps)   Load, driver
===================  ============  ============  ==========================
``s_axis_*``         285           285           4 fF, BUFx2
``m_axis_*``         325           325           4 fF, BUFx2
``sts_*``            450           450           10 fF, BUFx2
``scan_*`` (shift)   3,000         3,000         4 fF, BUFx2
===================  ============  ============  ==========================

The chip's clock tree must meet the block's own insertion delay at ``clk``,
which the timing models carry. The delay from ``clk`` to the 11,746
register and 6 SRAM clock pins of the full size's final layout of release
1.8 is given below, as the late arrivals on sign-off's extraction without
derates (``make clock-tree``, run 40). The register mean stays within 10 ps
of release 1.2's (166.2 ps at SS, 107.9 ps at FF), to which a chip's tree
may have been balanced, and the report fails outside that window.

=======  ==========  ===========  ==========  ===========
Corner   Min (ps)    Mean (ps)    Max (ps)    Skew (ps)
=======  ==========  ===========  ==========  ===========
SS       154.1       173.1        182.1       28.0
FF       101.0       112.3        120.0       19.0
=======  ==========  ===========  ==========  ===========

The tree has 860 buffers, all SLVT, and 152 clock gates, all LVT, and no
inverter. The delays do not depend on the grade. 10,909 of the registers
are behind a gate, and the 80 spare flops are on the ungated tree.

Hold at FF is met with +9.5 ps in the full size at both grades, +9.3 ps in
the compact and +9.8 ps in the 256 x 32 derivative (run 40). Flat timing
of the block inside a chip loses 4 to 6 ps of this margin on the block's
registers, so the chip's own flat timing must still show that hold met.

``rst_n`` is asynchronous to ``clk`` and is sampled at ``clk`` by the first
flip-flop of the block's reset synchronizer alone, so no path from it reaches
an output. Its release must reach the pin within one clock period of its
source, which the block's constraints bound from the pin.

5 Reset, stream start and scan
==============================

``rst_n`` must be sampled low by at least 8 rising edges of ``clk``. The
stream handshakes ``s_axis_tready`` and ``m_axis_tvalid`` are low after the
third edge that samples it low (E + 2 in the Organettor-CCAL interface,
section 6), and either stream can still transfer at that edge. Both
handshakes are register outputs, so the block can be reset alone while the
FFT and the correction-table writer keep running, and their handshake
registers see only changes timed to ``clk``. At power-up the handshakes are
known only once the clock has sampled ``rst_n`` low for 3 edges, so the
neighbours' stream logic must be in reset or ignore them until then.

After each reset the source of the capture stream must send one beat with
``s_axis_tlast`` high before its first packet, because the block discards
beats up to the first tlast after a reset. The SRAM contents survive a reset
but are never used again.

The 8 scan chains run from ``scan_in[i]`` to ``scan_out[i]`` at 10 ns with
``scan_en`` high. Chains invert between flops. On every outline the chains
hold 11,746 flops: chains 0 and 1 hold 1,469 and invert from ``scan_in`` to
``scan_out``, and chains 2 to 7 hold 1,468 and do not. The 80 spare flops, the
two registers of release 1.6 and the three flip-flops of the reset
synchronizer are scan flops on the chains like every other flop, and none of
them has an asynchronous set or clear. The flops of one clock gate stand
together within each half of a chain. The order is new in release 1.8 and
differs between the outlines, so scan patterns must be generated from each
outline's own description.

The chain description ``ccal_chains.txt`` is written from the final netlist
by ``make chains``. Its header gives the block, the shift clock (``clk`` at
10 ns), ``scan_en`` active high, the number of chains and scan flops, and
the SHA-256 digest of the netlist that it describes. For each chain it
lists the ``scan_in`` and ``scan_out`` ports, the length and the parity
from ``scan_in`` to ``scan_out``, and the flops in order from ``scan_in``,
each marked where the bit that it holds is the inverse of the bit taken at
``scan_in``. ``make check-chains`` compares the lengths and parities with
the shift simulation of the same netlist and fails on any difference.

6 Power
=======

The power of the workload run (bench ``test=workload``) at SS in the
functional mode, as sign-off computes it for the full size of release 1.8
at both grades (run 40), is broken down below. All figures are estimates,
because the SRAMs have placeholder views.

====================================================  =======  =======  ===================================
Part                                                  Grade 1  Grade 2  Source
                                                      mW       mW
====================================================  =======  =======  ===================================
Clock tree and clock gates                            2.73     2.98     Sign-off, clock group
Registers                                             5.49     6.00     Sign-off, sequential group
Combinational logic                                   8.82     9.64     Sign-off, combinational group
Logic in all                                          17.04    18.61    Sum of the three groups
SRAMs, clock energy of their placeholder Liberty      20.63    22.62    Sign-off, macro group, less the row
                                                                        below
SRAMs at the specification's figures                  17.00    17.00    2 x 4.0 + 3 x 2.5 + 1.5, added by
                                                                        sign-off for each macro
Sign-off total                                        54.67    58.23    Sign-off power
====================================================  =======  =======  ===================================

The placeholder SRAM Liberty charges clock energy on every edge, and
sign-off adds the specification's figure of each macro on top of it, so the
sign-off total counts the SRAMs about twice. The block's power with the
SRAMs at the specification's figures alone is 17.04 + 17.00 = 34.04 mW at
grade 1, and at grade 2 18.61 mW of logic and the SRAMs' figures at
1,351.68 MHz, which the specification does not give, which is the figure to
budget on until the real memories' views replace the placeholders. The
logic power by kind of cell (registers gated and not, clock trunk, trees
below the gates, repair and hold buffers, leakage by Vt) is given by ``make
power-breakdown`` and in the specification, section 12.1.

The static IR drop inside the block is 1.50 % of the 0.63 V supply on VDD
and 1.48 % on VSS at grade 1 and 1.64 % and 1.63 % at grade 2, against the
specification's 2 %. With the SRAMs 10 % above the specification's figures
at grade 2 it is at most 1.81 % and 1.79 % (an estimate). It is computed
at SS with the sign-off total above as instance currents, SRAMs included
with both of their parts, and with ideal supplies at the 21 M9 pin shapes
of each rail. The chip's grid adds its own drop at those pins, and the chip
sets its own budget for it.

7 SRAM views
============

The six SRAMs have typical timing views only, which the block's timing uses
with a 10% derate in place of the 5% OCV, and no layout. In the GDS they are
empty cells of their macro names, and they are black boxes at DRC and LVS.
The chip must replace them with the real memories' timing views and layout,
and run its own DRC, LVS and timing with those.

8 Spare cells and metal-only changes
====================================

From release 1.3 the block holds 40 islands of spare cells (instances
``u_spare[0]`` to ``u_spare[39]``, 880 cells), so that a change made after
the chip's base layers are released can reach the chip in metal alone.
Each island holds two scan flops on the ungated clock tree, four NAND2 and
four NOR2 (one of each at the larger drive), two inverters, two AOI22 (one
larger), two OAI22, an XOR2, an XNOR2, an SLVT repair buffer, a hold delay
cell and its own tie-high and tie-low. The islands stand on a grid of
about 24 by 20 um clear of the macros, the keep-out and the sliced columns,
and no register lies more than 25 um from one (specification, 13.2). The
spare flops are on the scan chains, and the spare cells are in the netlist,
the parasitics and the timing models like any other cells. Their inputs are
tied and their outputs unloaded, so they do not toggle.

A metal-only change is requested as a change of the RTL and, where the
ports behave differently, of the interface document. The block owner makes
it by the flow of the specification, section 13.5: the release is rebuilt
and checked against its committed digests, the change is mapped onto free
spares in place, and only wires and vias on M2 to M7 change. Every other
net's wiring, every cell and its place, the pins and the outline stay as
released, which sign-off's ``[frozen]`` check with ``base_layers`` holds.
The chip then receives a new GDS, netlist, parasitics, timing models,
constraints where the ports' budgets change and, if a spare flop was used,
a new chain description. The chain lengths do not change, since the spare
flops are already on the chains. The abstract stays byte-equal.

The flow runs at commit f074712, on the layouts of release 1.7 and earlier.
Before it can change a layout of 1.8, it must be given the outline's 1.8
digests, and the rehearsal patches must be rebased onto the RTL of 1.8
(specification, section 18.5).

The rehearsals of the flow and their figures are in the release notes,
sections 5.4 and 6.4, and runs 17 and 21.

9 Speed grades
==============

From release 1.4 one layout serves two speed grades, as listed below. A
chip carries one instance and runs it at one grade.

=====  ============  =========  ==========================  ============
Grade  Clock         Period     Constraints                 Logic power
=====  ============  =========  ==========================  ============
1      1,228.8 MHz   813.8 ps   ``ccal_func.sdc``           17.04 mW
2      1,351.68 MHz  739.82 ps  ``ccal_func_grade2.sdc``    18.61 mW
=====  ============  =========  ==========================  ============

The two constraint files differ in the clock period and in the bound of
one period on ``rst_n`` alone. The port budgets of section 4 are the same
absolute figures at both grades, so at grade 2 the chip's side keeps the
same margins and the block's side has 74 ps less. The shift constraints
serve both grades and bound ``rst_n`` by grade 2's period. The timing
models carry no period and serve both grades; the chip's timing applies
the grade's clock. The insertion delay and the hold margin of section 4
are the same at both grades. The full size meets setup at grade 2 with
+10.7 ps at SS and at grade 1 with +84.6 ps, and its logic power is that of
release 1.8 (run 40).

The control, status and interrupt paths keep 50.9 ps of setup at grade 2
(124.9 ps at grade 1), so that a later metal-only change of about release
1.1's size can still close at grade 2 (section 8).

10 Compact derivative
=====================

From release 1.5 a compact outline of the same block serves the
cost-reduced front end, at grade 1 only. Its views are in
``views/compact/`` and ``build/ccal_compact/views/``, and its pins in the
Organettor-CCAL compact outline pin table. The items that differ from the
full size are listed below.

=========================  ====================================================
Item                       Compact outline
=========================  ====================================================
Outline                    193.59 x 129.06 um, 24,984.7 um2, 3:2
Pins                       The full size's edges, layers and order: ``s_axis_*``
                           west opposite the capture pair, ``m_axis_*`` east
                           north of the keep-out, ``clk`` at the centre of the
                           north edge with ``rst_n`` and ``sts_*``, ``scan_*``
                           south west of the keep-out; spread over the shorter
                           edges
Keep-out                   32.67 um square in the southeast corner
                           (155.52 to 193.59 um, 0 to 38.07 um): no cells and no
                           routing on M1 to M7; M8 and M9 may cross
Supply straps              M9 VDD and VSS pairs every 10.8 um, 17 of each net
Insertion delay            Register mean 170.1 ps at SS and 111.7 ps at FF,
                           spread 25.7 and 25.5 ps (release 1.8, run 40)
Hold margin                +9.3 ps at FF on sign-off's extraction
Setup margin               +25.1 ps at SS
Constraints                ``views/compact/ccal_func.sdc`` and ``ccal_shift.sdc``
=========================  ====================================================

The port budgets, drivers and loads of section 4 are the same, since the
neighbours are as close as on the full size. The chip balances its tree to
the insertion above, not to the full size's. The flat timing of a chip
loses 4 to 6 ps of the block's hold margin (section 4), so the derivative
keeps 3 ps or more. The drop inside the block is 1.43 % on VDD and 1.28 %
on VSS with the SRAMs at the locked figures, and the chip's drop adds to
it.

11 Release 1.6
==============

Release 1.6 lets the radio controller clear error flags by name, so that an
event between its read of ``sts_error`` and its clear is no longer lost. It
adds the two control packet fields listed below (interface, section 3.2).

=======  ==================  ==========  ============================================
Bits     Field               Reset       Meaning
=======  ==================  ==========  ============================================
45:42    ``error_clear``     not stored  Bit i at 1 clears error flag i at the edge at
                                         which the packet's values act
46       ``irq_clear_only``  0           At 1, ``sts_irq_clear`` clears ``sts_irq``
                                         alone and leaves every flag
=======  ==================  ==========  ============================================

With ``irq_clear_only`` at 1 the controller takes the interrupt, reads
``sts_error``, raises ``sts_irq_clear``, reads ``sts_error`` again and sends
a control packet whose ``error_clear`` names the flags set at the second
read (interface, section 5.1). It cannot see at the status ports when a
clear has acted, so it names a flag only after every earlier clear naming
that flag has acted, at the second edge after the transfer of that
packet's last beat, and otherwise leaves the flag out. With
``irq_clear_only`` at 0 the sequence of 1.5 and its loss stand.

Releases 1.0 to 1.5 ignored bits 46:42, so a source that wrote anything
there sees a change. With those bits at 0 in every control packet the
block behaves as that of 1.5, but for the reset and ``sts_busy`` edges that
release 1.8 mends (specification, section 18.1).

Release 1.6 made the change in metal alone on the layouts of 1.5
(specification, section 16). From release 1.8 the function stands in the
RTL, and every outline is a new layout from synthesis with it, whose views
are those of sections 2, 10 and 12. The layouts changed in metal are no
longer delivered.

The setup slack of ``sts_irq_clear`` with its 450 ps input budget, on the
changed layouts of release 1.6 at SS (runs 27 and 28), is listed below.

=====================  ===============  ==================  ======================
Outline and grade      To ``irq_q``     To the flags        1.5, worst cone path
=====================  ===============  ==================  ======================
Full size, grade 1     +122.8 ps        +94.3 ps            +131.8 ps
Full size, grade 2     +48.8 ps         +20.4 ps            +57.8 ps
Compact, grade 1       +43.7 ps         +51.9 ps            +49.4 ps
=====================  ===============  ==================  ======================

12 Narrow derivative
====================

From release 1.7 a derivative of the full-size block serves chips that take
every SRAM from the kit's fakeram7 family. It holds fourteen
fakeram7_256x32 macros and the fakeram7_128x64 workspace in place of the
six SRAMs of section 1, has the function of release 1.6 (section 11) and
runs at both grades on one layout (specification, section 17). Its views are
in ``views/narrow/`` and ``build/ccal_narrow/views/``.

A chip of 1.4 that moves to the derivative keeps its floorplan. The items
that it keeps and those that it takes again are listed below.

==========================  ==============================  ===================================
Item                        Derivative                      Chip
==========================  ==============================  ===================================
Abstract                    Byte-equal to the full size's   Keeps it
Pin table                   The Organettor-CCAL pin table   Keeps it
Clocks, port budgets,       Those of sections 4 and 9       Keeps them
drivers and loads
Insertion delay             Within the window of section    Keeps the balance of its tree
                            4 at SS and FF
Timing models               Same pins and arcs, new values  Takes
                                                            ``views/narrow/ccal_{ss,ff}_*.lib``
Constraints                 New SRAM derate lines           Takes ``views/narrow/ccal_*.sdc``
Netlist, GDS, parasitics    New layout                      Takes them from
                                                            ``build/ccal_narrow/views/``
Chain description           8 chains, new lengths and       Takes
                            order                           ``views/narrow/ccal_chains.txt``
SRAM views                  14 fakeram7_256x32,             Takes the real memories' views
                            1 fakeram7_128x64               and layout of these masters
==========================  ==============================  ===================================

The derivative's three constraint files differ from the full size's in
three places alone: the library list in the header, the register to which
the 326 port delay lines are referred (a register at the mean arrival of
each layout), and the SRAM derate lines, which name fakeram7_256x32 and
fakeram7_128x64 in place of fakeram_256x64, fakeram_256x128 and
fakeram7_128x64. The clock, the period of each grade, the bound on
``rst_n``, the budgets, uncertainty, OCV, drivers and loads are the same.
The chip's own timing must take the derivative's derate list, so that the
256 x 32 macros take the 10 % derate of section 7 and not the 5 % OCV.

The four timing models have the same pins and arcs as the full size's, and
their figures move with the new layout. At the smallest slew and load of
each table at SS, the stream inputs (``s_axis_tdata``, ``s_axis_tvalid``)
ask up to 82 ps more setup and up to 68 ps less hold, ``sts_irq_clear``
asks 59 ps less setup, and the clock-to-output of ``m_axis_tdata`` moves by
-60 to +32 ps. At FF the moves are up to 34 ps. ``make check-models`` passes
on the derivative's models.

The chain description lists 11,746 scan flops, as on the full size: chains
0 and 1 hold 1,469 flops and chains 2 to 7 hold 1,468 (section 5). The order
is the derivative's own, so the scan patterns must be generated from its own
description.

The delay from ``clk`` to the 11,746 registers of the final layout of
release 1.8 is listed below, as the late arrivals on sign-off's extraction
without derates (``make OUTLINE=narrow clock-tree``, run 40). The register mean lies within
10 ps of 166.2 ps at SS and 107.9 ps at FF, the window of section 4 to
which a chip's tree may have been balanced.

=======  ==========  ===========  ==========  ===========
Corner   Min (ps)    Mean (ps)    Max (ps)    Skew (ps)
=======  ==========  ===========  ==========  ===========
SS       158.5       171.3        183.6       25.1
FF       99.3        112.1        124.6       25.3
=======  ==========  ===========  ==========  ===========

The tree has 886 buffers and 152 clock gates, and no inverter. The block
meets setup with +87.5 ps at grade 1 and +13.5 ps at grade 2 at SS, and
hold with +9.8 ps at FF at both grades, on sign-off's extraction. The flat
timing of a chip loses 4 to 6 ps of the hold margin (section 4), so the
derivative keeps 3 ps or more. The control, status and interrupt cones keep
48.7 ps of setup at grade 2 (122.6 ps at grade 1).

The derivative's power and drop at SS, from the configurations that stand
in for sign-off's own checks, are listed below. Sign-off's own power and
drop checks stop on the locked macro power table, which names memories that
the derivative does not hold, so the derivative is not signed off on them.
The SRAM figures count each macro's placeholder Liberty clock energy and
1.25 mW for each fakeram7_256x32 and 1.5 mW for the workspace, so they count
the SRAMs about twice, as in section 6.

================================  ============  ============
Figure                            Grade 1       Grade 2
================================  ============  ============
Logic                             17.30 mW      18.90 mW
SRAMs                             70.54 mW      75.50 mW
Sign-off total                    87.84 mW      94.41 mW
Static drop, VDD                  1.24 %        1.36 %
Static drop, VSS                  1.03 %        1.10 %
================================  ============  ============

With the SRAMs at those 1.25 and 1.5 mW alone (19.00 mW) the block takes
17.30 + 19.00 = 36.30 mW at grade 1. With the SRAMs 10 % higher at grade 2
the drop is at most 1.50 % on VDD and 1.22 % on VSS (an estimate). The
chip's grid adds its own drop at the M9 pins, which are the full size's.
