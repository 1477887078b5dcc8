.. ----------------------------------------------------------------------
.. run20_drc_1_4.rst    Whole-die DRC of 1.4 and its markers by cell
.. ----------------------------------------------------------------------

=================================================
Run 20: whole-die DRC of 1.4, markers by cell
=================================================

1 Markers of the spare islands (DR-52)
======================================

On the 1.3 GDS, LIG.LISD.S.7 had risen from 176 to 492 markers and V0.S.1
from 200 to 279 against 1.1, 320 and 81 of them counted inside the spare
islands (run 16). ``make drc-pairs`` finds, for each marker of the two
rules, the cells whose outlines it touches in the final DEF, their
masters, orientations and row neighbours, and the gap between neighbours
in sites, inside the islands and outside. On the 1.3 GDS it gave the
table below.

============  =======  ======  =======  ========  ===============  =======
Rule          Side     Cells   Markers  Per cell  Per cell of the  Between
                                                  marked masters   cells
============  =======  ======  =======  ========  ===============  =======
LIG.LISD.S.7  islands  880     320      0.3636    4.0 (80 ties)    0
LIG.LISD.S.7  outside  49,512  172      0.0035    4.0 (43 ties)    0
V0.S.1        islands  880     80       0.0909    1.0 (80 ties)    0
V0.S.1        outside  49,512  199      0.0040    1.0 (43 ties,    0
                                                  152 ICGx2, 4
                                                  DFFASRHQNx1)
============  =======  ======  =======  ========  ===============  =======

Every marker lies inside one cell, and none between two. Each
``TIEHIx1`` and ``TIELOx1`` carries 4 LIG.LISD.S.7 markers and 1 V0.S.1
marker in every orientation (N, FS, FN, S), at every gap to its
neighbours (0 to 5 sites and more) and beside every neighbour master,
inside the islands and out; no other master of the islands (HB1xp67,
BUFx4 SLVT, SDFHx1, XOR2, XNOR2, AOI22, OAI22, NAND2, NOR2) carries
either. In the islands the ties stand as HB1, one site, TIEHI, one site,
TIELO, and carry exactly 4 and 1 each, as outside. The 80 island ties
give the whole rise. The 81 island markers of V0.S.1 counted in run 16
came from a wider island frame; the nearest marker outside an island is
0.81 um from its outline.

Small layouts of the kit's cells, run through the deck's groups for LISD,
LIG and V0, gave the same: the two tie cells alone in four orientations,
32 and 8 markers; BUFx4 SLVT, HB1, TIEHI and TIELO at gaps of 0, 1 and 2
sites in N and FS rows, 48 and 12 markers, all in the 12 ties.

The island arrangement therefore does not cause the markers, and it was
not changed. An island with no tie cell of its own would carry fewer
markers per cell than the rest of the die, but a change would then re-tie
its inputs from ties elsewhere, which a metal-only change of one island
should not need; that was not done. ``make drc-pairs-bad`` shows the
script failing on an unknown master, an unreadable marker shape, a report
cut short, a missing report and a rule that no report ran.

2 Whole-die DRC of 1.4
======================

``make drc-full`` ran the flow's deck over the whole die of the 1.4 GDS
(the build of run 19's release run) in its seven sections and the
latch-up copy side by side, at a lower priority beside two sign-off runs,
and every copy ended (57 minutes)::

    copy     mode         threads   wall_s  peak_MB  result
    m2       tiles:20:1         2  2980.70     3424  DRC FAIL: 8 markers in 1 rule
    front    deep               1  3417.19     3710  DRC FAIL: 47 markers in 2 rules
    local    tiles:20:1         1  3034.31     2521  DRC FAIL: 12535 markers in 4 rules
    m1       tiles:20:1         1  1777.46      948  DRC FAIL: 11877 markers in 1 rule
    m3       tiles:20:1         1   934.72      754  DRC FAIL: 24768 markers in 1 rule
    m4       deep               1   263.18      920  DRC FAIL: 6877 markers in 6 rules
    top      deep               1   213.03      763  DRC FAIL: 14881 markers in 3 rules
    latchup  flat               1   229.65     1713  DRC PASS: no marker in 1 rules

Every marker lies in a rule that the deck reported on 1.3 and 1.1 (runs
10 and 16). The counts by rule are listed below.

=================  =======  =======
Rule               1.3      1.4
=================  =======  =======
GATE.S.1           22       44
GATE.ACTIVE.S.4    1        3
LIG.S.4-5          11,747   11,754
LIG.LISD.S.7       492      496
V0.S.1             279      281
LIG.SDT.S.8        4        4
M1.S.2             11,961   11,877
V1.S.4             8        8
V2.M3.AUX.2        24,820   24,768
M4.S.5             5,642    5,334
M5.S.5             1,534    1,420
V4.M5.AUX.2        65       65
M4.S.3             30       33
M4.S.4             28       23
V5.M6.AUX.2        2        2
M8.W.2, V7.M8.AUX  14,881   14,881
and V6.M7.AUX
=================  =======  =======

GATE.S.1 doubled (22 to 44) in the top cell; it is a kit-cell rule of run
6's classes, and was not traced further.

``make drc-pairs`` on the 1.4 GDS gives the same rates as on 1.3: 320
LIG.LISD.S.7 and 80 V0.S.1 markers in the islands' 80 tie cells, and 176
and 201 outside (44 ties, 152 ICGx2 with one of them holding two, and 4
DFFASRHQNx1). The counts before (1.3) and after (1.4) are listed below.

============  ==========  ==========  ==========  ==========
Rule          1.3 whole   1.4 whole   1.4 in      1.4
              die         die         islands     outside
============  ==========  ==========  ==========  ==========
LIG.LISD.S.7  492         496         320         176
V0.S.1        279         281         80          201
============  ==========  ==========  ==========  ==========

No marker was fixed. Sign-off's deck, on its windows, passed (run 19).
