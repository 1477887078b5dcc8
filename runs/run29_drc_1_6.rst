.. ----------------------------------------------------------------------
.. run29_drc_1_6.rst    Whole-die DRC of both 1.6 GDS files
.. ----------------------------------------------------------------------

=======================================
Run 29: whole-die DRC of both 1.6 GDS
=======================================

1 Runs
======

``make drc-full`` ran the flow's deck over the whole die of the two GDS
files of release 1.6 from the release build (run 30), three copies at a
time for each file, the two side by side (the compact's in about 30
minutes, the full size's in 42), and ``make drc-pairs`` counted the tie
cells' markers. The GDS files carry the same layouts as runs 27 and 28.

2 Classes
=========

Both files have the 18 rule classes of run 20 and run 26 and no other, all
of them classes that sign-off counts as stock. The counts are listed
below.

=================  ===========  ===========  ===========  ===========
Rule               Full, 1.4    Full, 1.6    Compact,     Compact,
                   (run 20)                  1.5 (run 26) 1.6
=================  ===========  ===========  ===========  ===========
GATE.S.1           44           44           77           77
GATE.ACTIVE.S.4    3            3            1            1
LIG.S.4-5          11,754       11,754       11,829       11,829
LIG.LISD.S.7       496          496          496          496
V0.S.1             281          281          280          280
LIG.SDT.S.8        4            4            4            4
M1.S.2             11,877       11,877       11,959       11,959
V1.S.4             8            8            8            8
V2.M3.AUX.2        24,768       24,768       18,516       18,516
M4.S.5             5,334        5,338        5,868        5,902
M5.S.5             1,420        1,430        1,668        1,682
V4.M5.AUX.2        65           65           2            2
M4.S.3             33           33           32           32
M4.S.4             23           23           22           22
V5.M6.AUX.2        2            2            2            2
M8.W.2             14,850       14,850       11,824       11,824
V7.M8.AUX.2        21           21           24           24
V6.M7.AUX.2        10           10           12           12
=================  ===========  ===========  ===========  ===========

Only M4.S.5 and M5.S.5 move, by 4 and 10 markers on the full size and 34
and 14 on the compact. The wiring of the changed nets is the only
difference between the layouts, and both are stock classes that every
routed block of the flow carries; the markers were not traced one by
one. Every other
count is that of the base layout. No class was added, so none was fixed.

3 Tie cells
===========

``make drc-pairs`` gives, on both changed layouts, 320 LIG.LISD.S.7 and 80
V0.S.1 markers in the islands, all within their 80 tie cells (4 and 1
each), as in run 20. The spare gates and flops that the changes took carry
none. Outside the islands the full size has 176 and 201 markers, the
compact 176 and 200, in the ties, the ICGx2 gates and the DFFASRHQNx1
flops, as before.
