.. ----------------------------------------------------------------------
.. run34_narrow_floorplans.rst    Release 1.7 trials: narrow floorplans
.. ----------------------------------------------------------------------

=====================================================
Run 34: release 1.7 trials, the derivative's floorplans
=====================================================

1 Trials
========

Both arrangements of the specification, section 17.2, were built from
the same grade 2 synthesis of the derivative (49,598 cells, 11,747
registers) on the full-size outline, through placement, global routing
and the routed layout, with the full size's settings otherwise. In both,
coupler slice k of ``u_cpl0`` and ``u_cpl1`` faces one channel on the
south edge under lane k, on the supply pairs that bring each pair's
centre nearest its lane's (``flow/macros_narrow.tcl``). They differ in
the three 256 x 64 stores:

- ``lanes``: a column on the west edge, each store's two slices facing
  one channel, the capture pair at the top as on the full size, and the
  workspace on the north edge near the centre. The band of the lanes
  runs from the column to 24 um short of the east edge, 36.7 um a lane.
- ``rows``: a row along the north edge from the west corner, each
  store's slices again facing one channel, and the workspace beside the
  correlation store. The band runs from the west edge, 43.9 um a lane,
  and the coupler pairs stand within 1 um of their lanes' centres, but
  for lane 3, whose pair the keep-out holds 12 um west.

The figures at placement are ``scripts/floorplan_trial.tcl`` on the
placed database in bins of 10 um, as in run 22. The families and the
insertion are ``make path-families`` and ``make clock-tree`` on the
routed layout with the flow's extraction (``CLOCK_SPEF_DIR=``), at
grade 2. Congestion is the global router's count of tracks over the
adjusted capacity after its last round. The full size of 1.6 is given
for comparison.

========================================  =========================  =========================  =========================
Figure                                    ``lanes``                  ``rows``                   full size (1.5 layout)
========================================  =========================  =========================  =========================
Lane bins, mean and peak density          78, 0.655, 0.908           87, 0.623, 0.917           78, 0.622, 0.911
Bins over 0.85 density                    4                          4                          7
Coupler read wiring, 256 nets             2,029 um, longest 26.5 um  2,013 um, longest 31.3 um  1,971 um, longest 18.1 um
Workspace feedback, 64 nets               3,216 um, longest 92.2 um  1,626 um, longest 64.1 um  533 um, longest 40.7 um
Correlation store, 64 nets                4,189 um, longest 128.6 um 1,615 um, longest 51.3 um  3,842 um, longest 126.2 um
Congestion, tracks (edges) over capacity  1,577 (1,389)              1,696 (1,475)              991 (867)
Setup after global routing                +2.3 ps                    +9.2 ps                    +10.2 ps
Routed: worst setup, flow's extraction    +2.8 ps                    +8.2 ps                    +11.7 ps
Families: lane operand to multiplier      +2.8 ps                    +16.4 ps
lane products to accumulator              +22.7 ps                   +22.5 ps
reciprocal                                +21.4 ps                   +12.9 ps
correlator 1 to 2                         +24.1 ps                   +12.5 ps
correlator 2 to 3                         +60.8 ps                   +15.3 ps
Routed: router violations                 0                          0                          0
Register mean insertion, SS               190.6 ps                   168.6 ps                   170.5 ps
Register arrival spread, SS               28.5 ps                    23.9 ps                    29.6 ps
========================================  =========================  =========================  =========================

The pictures below show each placed layout at 0.265 um a pixel with the
global router's congested cells in red and the sliced registers in
yellow. In both the congestion lies over the accumulator columns, as on
the full size; the coupler channels, where each lane's 64 read bits
leave the slices, are not congested in either.

.. figure:: figures/run34_lanes.png

   ``lanes``: stores in the west column, coupler pairs under their lanes.

.. figure:: figures/run34_rows.png

   ``rows``: stores along the north edge, coupler pairs under their lanes.

2 Choice
========

``rows`` is kept. Its register mean insertion is 168.6 ps, inside the
full size's window of 166.2 +- 10 ps, against 190.6 ps for ``lanes``,
whose tree put a fifth level of gates under the root at the ``clk`` pin
(125 of 152 gates at level 5, against 15 on the full size). Its lanes
are 43.9 um wide against 36.7 um, so the operand columns stand clear of
the accumulator columns, and the lane operand family keeps +16.4 ps
against +2.8 ps. Its store and workspace wiring is far shorter (the
correlation store's longest read 51.3 against 128.6 um), because the
stores stand over the west half of the band, where the correlator and
the normal-equation unit read them. ``lanes`` has 119 fewer tracks over
capacity, which both route without a violation.

3 After the choice
==================

The floorplan check on ``rows`` then found the workspace's pins facing
4 um of space against the correlation store's back, under the 8 um of a
channel, and the workspace turned to MY, pins east into the band. A
grade 2 sign-off run of that layout failed ``electrical`` with four
stream inputs meeting logic with no buffer (``port_buffers``): the
timing-driven global placement had taken their port buffers out. On this
outline each port net is marked do-not-touch as soon as the flow buffers
the ports (``flow/port_buffers.tcl``). ``make sram-nets`` then found the
capture pair's address and write nets shared by both stores, as the RTL
drives them, and a placement hook now gives each store's shared pins a
buffer of their own (``flow/sram_trees.tcl``, 22 buffers; worst setup at
the stores' pins 117.2 ps at grade 2). The release layout of run 37 has
the coupler reads at 2,275 um (longest 29.9 um), the workspace feedback at
884 um (35.3 um), the correlation store at 1,276 um (43.5 um), 1,787
tracks over capacity after the first global route, and +11.9 ps worst
setup at grade 2 on the flow's extraction.

4 Not done
==========

A third arrangement was not built, since ``rows`` meets the insertion
window and the timing of both grades. The lane band was not tried wider
in ``lanes`` by moving the column's east slices, since the column's
channel and the coupler pairs' strap positions fix it within a pitch.
