.. ----------------------------------------------------------------------
.. run07_hold_at_ff.rst    Hold at FF, its endpoints and its spread
.. ----------------------------------------------------------------------

===============================
Run 7: hold at FF after routing
===============================

1 Endpoints
===========

The +8.9 ps of runs 4 and 5 is set by scan shift paths. The sign-off
timing report of run 5 (func and shift modes, FF) lists 26 hold ends under
10 ps and 1,651 under 15 ps. Every one of the first 26 is the scan input of
a flop fed straight from the inverted output of its neighbour on the chain,
with no cell between them, and the capturing flop is clocked 14 to 17 ps
after the launching one::

    slack  end                                           start
    8.9    u_neq.gen_row[0].gen_step[0].scaled_row[12]/SI   u_neq.gen_row[1].gen_step[0].scaled_row[12]/QN
    8.9    gen_lane[1].u_lane.mul_init[23]/SI               gen_lane[1].u_lane.mul_init[25]/QN
    9.0    u_neq.gen_row[0].gen_step[1].scaled_row[85]/SI   u_neq.gen_row[1].gen_step[1].scaled_row[85]/QN
    9.0    u_output.gen_entry[11].entry_q[18]/SI            u_output.gen_entry[4].entry_q[18]/QN

The worst functional data input (``u_ingest.in_valid/D`` from
``s_axis_tvalid``) had +11.6 ps, and the worst SRAM pin (``u_cpl1`` write
data) +12.1 ps. The shift paths are timed in both modes with the same
hold check, because the scan flop's SI check carries no condition on
``scan_en``.

2 What moved the figure
=======================

Hold is repaired once, after the clock tree, to a margin of 10 ps with
estimated wire parasitics. Routing then changes every short path by a few
ps, and nothing repaired hold after it while ends stayed positive. The
runs before this one:

===  ====================================  ===========  ========================================
Run  Layout change                         Hold FF      Worst ends
===  ====================================  ===========  ========================================
1    First routed layout                   +7.9 ps      (flow's figure)
2    First full sign-off                   +7.2 ps      SRAM write inputs from the ingest
3    Narrow supply stacks                  +3.4 ps      scan shift paths; flow's extraction 2.0
4    Rebuild, routed round at 6 ps         +8.9 ps      scan shift paths; round found 8.8, no edit
===  ====================================  ===========  ========================================

Run 4's gain did not come from a repair: the round on the routed layout
found 8.8 ps, above its 6 ps bar, and passed the layout on unchanged. The
figure was whatever routing left of the 10 ps aimed at before it, between
2 and 9 ps. A block's registers lose another 4 to 6 ps in the flat timing
of a top, so the low end of that spread would leave nothing at the chip.

3 Fix
=====

The round on the routed layout (``eco/eco.tcl``) now counts hold ends
under the same 10 ps as left (``ECO_HOLD_MARGIN`` in ``flow/config.mk``).
With setup and the electrical limits met, it gives each such end one
BUFx2 ahead of its capturing pin, legalizes the new cells alone, and
reroutes only the nets that changed. A full ``repair_timing`` pass tried
first on the same layout inserted 1,124 buffers and resized 217 cells for
17 ends, and gained 2.6 ps.

From the round's log on a clean rebuild::

    Setup 22.0 ps, hold 8.8 ps, slew 0, capacitance 0, fanout 0
    ECO: round 1 buffered 17 hold ends
    ECO: 17 hold buffers in all
    ECO: 34 nets to route again
    Setup 22.0 ps, hold 10.0 ps, slew 0, capacitance 0, fanout 0

The router reported no violation on the 34 nets.

4 Result
========

A clean ``make signoff`` at commit 16da81f, the first with the fix, ended
in SIGNOFF PASS. The figures before and after are given below.

===========================  ==========  ==========
Figure                       Run 5       Run 7
===========================  ==========  ==========
Hold slack, FF               +8.9 ps     +9.1 ps
Hold ends under 10 ps, FF    26          10
Setup slack, SS              +28.6 ps    +28.6 ps
Placed cells                 55,901      55,918
Router violations            0           0
===========================  ==========  ==========

Sign-off reads up to 0.9 ps less hold than the flow's extraction on the
ends left: the worst end, ``u_recip.pivot_q[12]/SI`` (+9.1 ps), was above
10 ps for the round and so was not buffered. The figure now follows the
round's margin less that difference, and no longer what routing leaves.
The margins of the locked limits are unchanged.
