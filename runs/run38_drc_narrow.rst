.. ----------------------------------------------------------------------
.. run38_drc_narrow.rst    Whole-die DRC of the 256 x 32 derivative
.. ----------------------------------------------------------------------

==================================================
Run 38: whole-die DRC of the 256 x 32 derivative
==================================================

1 Run
=====

``make OUTLINE=narrow drc-full`` ran the flow's deck over the whole die of
the derivative's release GDS, from the release build of run 37 (its final
DEF on the digest of ``eco/narrow_1_7.sha256``), with ``DRC_JOBS=3`` while
that build's sign-off ran beside it. The cover check found each of the
deck's 271 outputs in exactly one of the 8 copies. Every copy ended; the
front end, run deep, took longest (44 minutes)::

    copy     mode         threads   wall_s  peak_MB  result
    m2       tiles:20:1         2  2174.62     3233  DRC FAIL: 8 markers in 1 rule
    front    deep               1  2658.75     3435  DRC FAIL: 33 markers in 1 rule
    local    tiles:20:1         1  2289.89     2493  DRC FAIL: 12533 markers in 4 rules
    m1       tiles:20:1         1   917.73      956  DRC FAIL: 11849 markers in 1 rule
    m3       tiles:20:1         1   482.25      772  DRC FAIL: 25444 markers in 1 rule
    m4       deep               1   141.01      949  DRC FAIL: 6792 markers in 6 rules
    top      deep               1   156.00      756  DRC FAIL: 16038 markers in 3 rules
    latchup  flat               1    70.24     1719  DRC PASS: no marker in 1 rules

The target exits non-zero, as on every routed layout of the flow: the
deck has markers.

2 Classes
=========

The derivative has 17 of the 18 rule classes of runs 20 and 29 and no
other; GATE.ACTIVE.S.4 has no marker. The full size's counts are those of
run 29.

=================  ===========  ===========
Rule               Full, 1.6    Derivative,
                   (run 29)     1.7
=================  ===========  ===========
GATE.S.1           44           33
GATE.ACTIVE.S.4    3            0
LIG.S.4-5          11,754       11,758
LIG.LISD.S.7       496          492
V0.S.1             281          279
LIG.SDT.S.8        4            4
M1.S.2             11,877       11,849
V1.S.4             8            8
V2.M3.AUX.2        24,768       25,444
M4.S.5             5,338        5,330
M5.S.5             1,430        1,420
V4.M5.AUX.2        65           2
M4.S.3             33           24
M4.S.4             23           14
V5.M6.AUX.2        2            2
M8.W.2             14,850       16,026
V7.M8.AUX.2        21           8
V6.M7.AUX.2        10           4
=================  ===========  ===========

The front-end and local classes are those of the cells and stand within a
few markers of the full size's. M8.W.2 rises by 1,176: all 16,026 markers
are edges 0.396 um long at 1,484 different heights over the die, the
pattern of the full size's; the derivative has more stack columns beside
its 15 macros (specification, section 17), and the rise was not traced to
them by location. No class was added, so none was fixed.

3 Tie cells
===========

``make OUTLINE=narrow drc-pairs`` on the release DEF and its spare list
gives 320 LIG.LISD.S.7 and 80 V0.S.1 markers in the 40 islands, all within
their 80 tie cells (4 and 1 each), as on the full size (run 20). Outside
the islands 172 and 199 markers lie in 43 tie cells, 152 ICGx2 gates and
4 DFFASRHQNx1 flops, every one inside one cell and none between two.

4 Not done
==========

The derivative's rehearsal GDS (run 36) was not run through the deck, and
the markers of the derivative were not compared with the full size's by
location, since the two layouts differ everywhere below M8.
