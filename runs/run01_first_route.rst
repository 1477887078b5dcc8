.. ----------------------------------------------------------------------
.. run01_first_route.rst    First clock tree and routed layout of ccal
.. ----------------------------------------------------------------------

==============================
Run 1: first routed layout
==============================

1 Layout
========

The placed block (WNS +35 ps at SS with ideal clocks) was taken through
the clock tree, global and detailed routing, fill, the final database and
the GDS with the stage scripts as committed. Each stage ran in seconds
on 8 threads.

2 SRAM clocks
=============

The SRAM clock pins are taken off the clock before the tree is built and
each is then fed by a buffer from the input of the nearest leaf buffer of
the ungated register tree. With a copy of the leaf's own cell (BUFx4) the
25 fF pin made the SRAMs late. A BUFx8 of the same threshold brought them
to within 15 ps of the registers' mean arrival. The table below gives the
arrival at each SRAM clock pin less the registers' mean, midway between
early and late, from placement estimates.

==========  ===============  ===============  ===============  ===============
SRAM        BUFx4, SS (ps)   BUFx8, SS (ps)   BUFx4, FF (ps)   BUFx8, FF (ps)
==========  ===============  ===============  ===============  ===============
u_cap0      +21              +7               +12              +6
u_cap1      +18              +4               +10              +4
u_corr      +21              +7               +12              +5
u_cpl0      +28              +14              +18              +12
u_cpl1      +28              +14              +18              +12
u_ws        +25              +11              +15              +8
==========  ===============  ===============  ===============  ===============

The registers' mean arrival was 203 ps at SS and 129 ps at FF. The tree
builder reported a latency of 201.5 to 216.2 ps and 14.8 ps of skew among
its 11,659 sinks, with 744 buffers.

3 Results
=========

Repair after the tree added 3,018 hold buffers at a margin of 10 ps, most
on the scan paths, and left setup at +18 ps. Global routing ended with no
edge short of tracks, and 2,556 tracks over the capacity less the 25 %
reserve, in narrow columns along the lanes' sliced accumulators. Detailed
routing converged to no violation in six iterations. The figures below
are from sign-off's timing and electrical checks on this layout.

::

    PASS  electrical   13 of 13 items passed, 160 s
    PASS  slack        42 of 42 items passed, 162 s
    figures: period_ns=0.8138 setup_slack_ns=0.025034 hold_slack_ns=0.007858

4 Repair round
==============

The repair round was tried on this layout with ends under 9 ps of hold
counted as left. By the flow's own extraction the worst hold slack was
8.5 ps. The round added 1,156 hold buffers, rerouted 2,560 nets in 6 s
with no violation left, and gave the results below.

===================  ==========  ==========
Figure               Before      After
===================  ==========  ==========
Setup slack (ps)     17.3        17.3
Hold slack (ps)      8.5         11.4
Router violations    0           0
===================  ==========  ==========

Because hold was met at sign-off, the round passes the layout on
unchanged by default.
