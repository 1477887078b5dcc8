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
checkout. The views are listed below.

======================  ===========================================================
File                    Contents
======================  ===========================================================
``ccal.gds``            Layout, SRAMs as empty cells of their macro names
``ccal.lef``            Abstract: outline, pins, obstructions on M1 to M7, M9 straps
``ccal_ss.lib``         Timing model at SS 0.63 V 100 C, from the extracted layout
``ccal_ff.lib``         Timing model at FF, from the extracted layout
``ccal.v``              Scan-inserted final netlist
``ccal.spef``           Parasitics of the final layout
``ccal.sdc``            Constraints of the final layout (functional mode)
======================  ===========================================================

Each timing model is written in a session with its corner alone, from the
constraints without the driving cell of the clock port, so that the fast
view keeps the fast clock-to-output times and no driver is counted twice.
The constraints of each mode stand in ``constraints/``, and
``flow/slices.tcl`` is the slicing script that places the lane registers.

3 Placement in the chip
=======================

The block's outline is 212.22 x 141.48 um. Its supply pins are the M9 straps,
VDD and VSS pairs every 10.8 um, which the chip's grid should meet with vias
from its own M9 or above along their length. The keep-out in the southeast
corner (32.67 um square, 121 rows at the core's corner, and the margin to the
die edges) holds no cells and no routing on M1 to M7, and is left for the
process and thermal monitor. The chip's M8 and M9 may cross it.

The port edges follow the data flow: the capture stream on the west edge,
next to the FFT's output registers, the result stream on the east edge north
of the keep-out, the status group, ``clk`` and ``rst_n`` on the north edge,
and the scan ports on the south edge west of the keep-out.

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
which the timing models carry. ``rst_n`` is asynchronous; its release must
reach the pin within one clock period of its source, which the block's
constraints bound from the pin.

5 Reset, stream start and scan
==============================

``rst_n`` must stay low for at least 8 clock edges. After each reset the
source of the capture stream must send one beat with ``s_axis_tlast`` high
before its first packet, because the block discards beats up to the first
tlast after a reset. The SRAM contents survive a reset but are never used
again.

The 8 scan chains run from ``scan_in[i]`` to ``scan_out[i]`` at 10 ns with
``scan_en`` high. Chains invert between flops, and each holds 1,457 or 1,458
flops. The four flip-flops of the reset synchronizer have an asynchronous
set and are on no chain. ``rst_n`` is held high while the chains shift.

6 Power
=======

Static IR drop is held to 2% of the supply on each rail inside the block, fed
at its M9 straps. The drop of the chip's grid above the block adds to it, so
the chip's share must be budgeted on top.
