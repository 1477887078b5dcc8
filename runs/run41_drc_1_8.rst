.. ----------------------------------------------------------------------
.. run41_drc_1_8.rst    Whole-die DRC of the three 1.8 layouts
.. ----------------------------------------------------------------------

====================================================
Run 41: whole-die DRC of the three 1.8 layouts
====================================================

1 Runs
======

``make drc-full`` ran the flow's deck over the whole die of each 1.8
layout with ``DRC_JOBS=2``, on builds whose final DEF and netlist match
``eco/full_1_8.sha256``, ``eco/compact_1_8.sha256`` and
``eco/narrow_1_8.sha256``, while the release run of run 40 ran beside
them. Each cover check found the deck's 271 outputs in exactly one of the
8 copies, and every copy ended. The longest copy took 64.7, 48.4 and 63.1
minutes on the full size, the compact and the derivative (the front end,
run deep, and on the compact the M2 copy). The target exits non-zero, as on every routed layout of the
flow, since the deck has markers.

2 Classes
=========

Each layout has 16 of the 18 rule classes of runs 20, 29 and 38 and no
other; LIG.SDT.S.8 and V1.S.4 have no marker on any of them. The counts
are listed below against the full size's 1.6 layout.

=================  ===========  ===========  ===========  ===========
Rule               Full, 1.6    Full, 1.8    Compact,     256 x 32,
                   (run 29)                  1.8          1.8
=================  ===========  ===========  ===========  ===========
GATE.S.1           44           77           55           11
GATE.ACTIVE.S.4    3            2            1            1
LIG.S.4-5          11,754       11,759       11,842       11,755
LIG.LISD.S.7       496          476          476          476
V0.S.1             281          271          271          271
LIG.SDT.S.8        4            0            0            0
M1.S.2             11,877       11,901       11,835       11,869
V1.S.4             8            0            0            0
V2.M3.AUX.2        24,768       24,796       18,516       25,444
M4.S.5             5,338        5,778        6,510        5,524
M5.S.5             1,430        1,486        1,888        1,470
V4.M5.AUX.2        65           65           2            2
M4.S.3             33           31           38           43
M4.S.4             23           19           26           25
V5.M6.AUX.2        2            2            2            2
M8.W.2             14,850       14,850       11,824       16,026
V7.M8.AUX.2        21           21           24           8
V6.M7.AUX.2        10           10           12           4
=================  ===========  ===========  ===========  ===========

No class was added, so none was fixed. The LIG.LISD.S.7 and V0.S.1 counts
are equal on the three layouts, those of the tie cells and gates that
every layout holds. The routing classes (M4.S.5, M5.S.5) moved by a few
hundred with the new routes. They were not traced by location on these
layouts, and neither was the derivative's M8.W.2 count, which is
1,176 over the full size's as on 1.7. Sign-off's deck, on its windows,
passed each layout (run 40).
