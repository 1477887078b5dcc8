.. ----------------------------------------------------------------------
.. run22_compact_floorplans.rst    Release 1.5 trials: compact floorplans
.. ----------------------------------------------------------------------

====================================================
Run 22: release 1.5 trials, the compact arrangements
====================================================

1 Trials
========

Both arrangements of the specification, section 15.2, were built from the
same grade 1 synthesis (45,550 cells) on the compact outline, before any
clock work, through placement and global routing and then to the routed
layout. The figures at placement are ``scripts/floorplan_trial.tcl`` on
the placed database, in bins of 10 um: a lane bin is one where the lanes'
registers are over half of the registers, and density is the cell area
over the bin's row area. The read wiring is the half-perimeter of the nets
that the macros' outputs drive. The families' setup slack at grade 1 is
``scripts/path_families.tcl`` on the database after the clock tree with
wires estimated from the placement. Congestion is the global router's
count of tracks over the adjusted capacity; neither arrangement had an
overflow.

========================================  =========================  =========================
Figure                                    ``south``                  ``north``
========================================  =========================  =========================
Lane bins, mean and peak density          71, 0.720, 0.950           74, 0.706, 0.918
Bins over 0.85 density                    9                          8
Coupler read wiring, 256 nets             1,788 um, longest 26.0 um  1,659 um, longest 10.2 um
Workspace feedback, 64 nets               866 um, longest 30.4 um    261 um, longest 9.6 um
Correlation store, 64 nets                1,151 um, longest 47.4 um  1,360 um, longest 44.6 um
Congestion, tracks (cells) over capacity  1,792 (888)                1,176 (610)
Edges over the adjusted capacity, tracks  1,348, 1,429               1,033, 1,070
Setup after global routing                +20.3 ps                   +21.9 ps
Families at the tree: lane operand        +23.7 ps                   +21.2 ps
lane product                              +62.0 ps                   +80.9 ps
reciprocal                                +42.1 ps                   +24.6 ps
correlator 1 to 2                         +69.3 ps                   +66.2 ps
correlator 2 to 3                         +44.0 ps                   +26.6 ps
Routed: router violations                 0                          0
Routed: register mean insertion, SS       162.9 ps                   190.4 ps
Routed: register arrival spread, SS       33.3 ps                    35.4 ps
========================================  =========================  =========================

The full size of 1.4 had 991 tracks (556 cells) over the capacity at
global routing (739 edges over the adjusted capacity by 835 tracks), so the compact outline carries 19 % (``north``) to 81 %
(``south``) more, and both routed without a violation. The pictures below
show each placed layout at 0.265 um a pixel with the global router's
congested cells in red and the sliced registers in yellow. The congestion
of both lies over the accumulator columns, where the columns' 2.16 um
pitch packs the registers and their adders; in ``south`` it is densest
over the north end of the coupler channel, where the 128 read bits reach
all four lanes.

.. figure:: figures/run22_south.png

   ``south``: coupler pair on the south edge, lanes in the band above.

.. figure:: figures/run22_north.png

   ``north``: coupler pair on the north edge, lanes along the south edge.

2 Choice
========

``north`` wins on the read wiring, the workspace feedback and congestion,
and the families are within a few ps of ``south``'s. Its lanes stand
along the south edge, though, 100 um from the ``clk`` pin at the centre of
the north edge, behind the coupler pair, and its tree put the register
mean insertion at 190.4 ps, 20 ps over the bound of 170.5 ps, which the
chip's tree needs. ``south`` keeps its lanes next to the pin (162.9 ps).
Insertion is a bound of the chip and the rest are margins, so ``south``
is kept, and the clock work of run 23 was done on it.

3 Spare islands
===============

The check of ``south`` at placement put the farthest register 28.4 um
from an island (``gen_lane[3]``'s accumulator ``acc_im`` at the east
edge): the last lane's accumulator columns fill the east end of the band,
so the tiles there were under a third clear and held no island. Aiming
the islands at the register field, sliced columns included
(``CCAL_SPARE_AIM = registers``), alone gave 28.9 um. Ending the band
10 um short of the core's east edge (``CCAL_BAND_EAST_MARGIN``), so that
islands stand beside those columns, gave 20.9 um.

4 Not done
==========

A third arrangement was not built, since ``south`` closed. The lanes'
columns were not shortened: re and im side by side need 24 columns of
2.16 um a lane, wider than the lane's share of the band.
