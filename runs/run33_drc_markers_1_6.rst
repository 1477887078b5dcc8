.. ----------------------------------------------------------------------
.. run33_drc_markers_1_6.rst    New M4.S.5 and M5.S.5 markers of 1.6
.. ----------------------------------------------------------------------

====================================================
Run 33: new M4.S.5 and M5.S.5 markers of release 1.6
====================================================

1 Markers and their nets (DR-81)
================================

M4.S.5 and M5.S.5 mark a wire that runs beside a wire on the next track,
24 nm away, for less than 44 nm. The deck marks both facing edges, so
each such place gives two markers 24 nm apart, one on each wire. Run 29
counted 4 and 10 more of them on the full-size 1.6 GDS than on 1.5, and
34 and 14 more on the compact.

``make drc-new-markers`` (``scripts/drc_new_markers.py``) compares the
markers of two whole-die DRC reports by location. At each new or
vanished marker it finds, in the final DEF of its layout, the net whose
M4 or M5 shape carries the marked edge and the nets facing it within
25 nm, from wires, vias, pins, macro pins and supply shapes. It marks the
nets that the change routed, from the change's list of touched nets. It
also compares the layer's shapes within 100 nm of the marker in the two
DEFs. Every marker of the two rules in both 1.6 reports (6,768 on the
full size and 7,584 on the compact) was attributed to one edge net and
one facing net in a trial. ``make drc-new-markers-bad`` shows the target
stopping when no report ran M4.S.5 and failing on a marker added in the
die's corner, where no net can carry it.

2 Compact
=========

The compact's reports of run 26 (1.5) and run 29 (1.6) were compared by
location::

    rule         before    after    new   gone  new_on_changed  gone_on_changed
    M4.S.5         5868     5902     44     10              44               10
    M5.S.5         1668     1682     16      2              16                2

Every new and every vanished marker lies on a net that the change
routed. The 30 new places are listed below. x gives the marker's extent
and y both markers for M4, and the other way round for M5.

======  ==================  ==================  ==========================  ======================
Rule    x (um)              y (um)              Changed net                 Other net
======  ==================  ==================  ==========================  ======================
M4.S.5  49.993 to 50.003    36.744, 36.768      ``_013255_``                ``net4176``
M4.S.5  51.181 to 51.203    39.576, 39.600      ``_041228_``                ``_041230_``
M4.S.5  51.616 to 51.617    43.944, 43.968      ``net2363``                 ``_043648_``
M4.S.5  51.901 to 51.902    43.320, 43.344      ``net1739``                 ``clknet_leaf_49_clk``
M4.S.5  52.114 to 52.115    82.488, 82.512      ``_013255_``                ``net2376``
M4.S.5  52.297 to 52.298    82.488, 82.512      ``_013255_``, ``_047052_``  --
M4.S.5  64.357 to 64.361    81.624, 81.648      ``_010345_``                ``net2239``
M4.S.5  65.473 to 65.507    73.080, 73.104      ``_012370_``                ``net2447``
M4.S.5  92.869 to 92.909    40.008, 40.032      ``_010344_``                ``net1258``
M4.S.5  93.157 to 93.158    94.296, 94.320      ``eco_n13``                 ``_002151_``
M4.S.5  95.104 to 95.105    93.816, 93.840      ``eco_n3``                  ``_013309_``
M4.S.5  96.709 to 96.725    95.256, 95.280      ``eco_n17``                 ``net1557``
M4.S.5  97.696 to 97.715    93.672, 93.696      ``_011151_``, ``eco_n14``   --
M4.S.5  97.696 to 97.697    93.720, 93.744      ``eco_n14``                 ``_033581_``
M4.S.5  97.873 to 97.874    93.672, 93.696      ``eco_n14``                 ``_008037_``
M4.S.5  97.981 to 98.003    93.768, 93.792      ``_011153_``, ``eco_n2``    --
M4.S.5  98.098 to 98.099    93.768, 93.792      ``_011153_``, ``eco_n15``   --
M4.S.5  99.244 to 99.245    89.832, 89.856      ``_047064_``                ``_033621_``
M4.S.5  100.105 to 100.117  87.816, 87.840      ``_011150_``                ``net200``
M4.S.5  100.165 to 100.166  89.832, 89.856      ``eco_n5``                  ``_015634_``
M4.S.5  100.824 to 100.825  92.952, 92.976      ``eco_n3``                  ``net2232``
M4.S.5  111.637 to 111.665  99.288, 99.312      ``eco_n19``, ``eco_n20``    --
M5.S.5  86.040, 86.064      110.004 to 110.005  ``eco_n22``                 ``_001658_``
M5.S.5  92.808, 92.832      118.196 to 118.197  ``eco_n22``                 ``net2523``
M5.S.5  93.816, 93.840      94.405 to 94.444    ``eco_n17``                 ``net5721``
M5.S.5  94.200, 94.224      93.428 to 93.448    ``eco_n3``                  ``net2880``
M5.S.5  96.744, 96.768      94.930 to 94.931    ``eco_n17``                 ``_001769_``
M5.S.5  98.280, 98.304      86.386 to 86.387    ``eco_n16``                 ``_041966_``
M5.S.5  100.200, 100.224    88.135 to 88.136    ``_047100_``                ``_011367_``
M5.S.5  100.344, 100.368    103.732 to 103.763  ``eco_n19``                 ``_042990_``
======  ==================  ==================  ==========================  ======================

The six vanished places are on ``net1739``, ``net2363``, ``_010346_``,
``_012356_``, ``_010344_`` and ``_041211_``. The one at x = 92.869 um,
y = 40.008 um is kept with a new length: the marker there ran to
92.873 um on 1.5 and runs to 92.909 um on 1.6.

3 Full size
===========

The full size's 1.5 layout is that of 1.4 (the same digests), but the
reports of its whole-die DRC (run 20) were not kept. The target therefore
ran with ``DRC_MARKERS_BEFORE=wiring``. Untouched nets keep their wiring
byte for byte, so a marker with no routed net at it is on 1.5 too. Each
marker of 1.6 on a routed net is new where the 1.5 layout lacks one of
its two wires at that place, kept where the layer is the same within
100 nm, and undecided otherwise. On the compact this mode agrees with the
comparison by location on 58 of the 60 new markers and leaves the two of
the lengthened place undecided. On the full size it gives::

    rule          after  on_changed    new   kept  undecided
    M4.S.5         5338          12     10      2          0
    M5.S.5         1430          10     10      0          0

The ten new places are listed below, and every one lies on a net that
the change routed.

======  ==================  ==================  =======================  ============
Rule    x (um)              y (um)              Changed net              Other net
======  ==================  ==================  =======================  ============
M4.S.5  68.101 to 68.141    69.768, 69.792      ``_042568_``             ``_045198_``
M4.S.5  74.476 to 74.477    69.672, 69.696      ``eco_n11``              ``_043132_``
M4.S.5  108.274 to 108.275  84.120, 84.144      ``net3724``              ``net2391``
M4.S.5  118.969 to 118.970  97.656, 97.680      ``_031041_``             ``_007641_``
M4.S.5  134.413 to 134.435  91.608, 91.632      ``eco_n20``              ``net1566``
M5.S.5  83.112, 83.136      76.468 to 76.469    ``net3724``              ``_037591_``
M5.S.5  108.168, 108.192    84.997 to 85.036    ``net1661``              ``_044741_``
M5.S.5  118.152, 118.176    92.914 to 92.915    ``eco_n16``, ``eco_n4``  --
M5.S.5  127.896, 127.920    92.197 to 92.204    ``_031022_``             ``_022418_``
M5.S.5  130.104, 130.128    107.060 to 107.075  ``net194``               ``_023611_``
======  ==================  ==================  =======================  ============

The kept place, at x = 71.953 to 71.987 um and y = 60.936 and 60.960 um,
lies between ``_012348_``, a routed net whose wire there did not move,
and ``clknet_leaf_1__012318_``. Since M5.S.5 rose by 10, no M5.S.5
marker vanished. M4.S.5 rose by 4 with 10 new markers, so 6 markers
(three places) of 1.5 vanished with wires that the change moved or
removed. They cannot be located without the 1.5 report.

4 Not run
=========

The whole-die DRC of the 1.5 full size was not run again before the
attribution above; its M4 section ran later, in section 5, which also
places the three vanished M4.S.5 places. The released 1.6 layouts keep
their markers, since they stay as released; section 5 gives the fix in
the metal flow that later changes take.

5 Fix in the metal flow
=======================

The deck checks the two rules as
``m4.space(25.nm, projection).edges.with_angle(0).with_length(0..44.nm)``,
and M5 alike on its vertical edges. M4 and M5 have a pitch of 48 nm and a
width of 24 nm, so the rule marks a wire whose end passes the end of a
wire on the next track by less than 44 nm. The technology LEF that the
router reads gives both layers a spacing of 24 nm and no condition on the
run length, so every such place is legal to the router. The changed nets
are routed among frozen wires, and their ends fall where the pins and
the free tracks put them.

A change now clears these places when its settings set
``METAL_SHORT_RUN_ROUNDS`` (``eco/metal_route.mk``, 0 by default). After
each splice, ``eco/short_runs.py`` reads the spliced DEF and the
release's final DEF with KLayout's DEF reader, as the GDS step reads
them, and runs the two rules with the distance, angle and lengths taken
from the kit's deck. A marker that the release lacks at the same place is
new. For each new marker a box is appended to the round's
``blockages.txt``, on the changed net's track over the marker's extent
and one wire width beyond each end. The scratch session places the boxes
as routing obstructions and routes the changed nets again, and the
splice follows. The route stops when new markers remain after
``METAL_SHORT_RUN_ROUNDS`` routes, or when a new marker lies on no routed
net. The obstructions exist only in the scratch session, so the splice
and the byte comparison of the untouched nets are as before.

At 0 the route is that of release 1.6. Both changes rebuilt with these
scripts in scratch folders matched ``eco/clear_compact_1_6.sha256`` and
``eco/clear_full_1_6.sha256`` (``6_final.def: OK``, ``6_final.v: OK``).
On the compact's 1.5 and 1.6 DEFs the script counts 5868 and 5902
M4.S.5 markers and 1668 and 1682 M5.S.5 markers, the deck's own counts,
and finds the 60 new markers of section 2.

Both changes were made again from their released edit lists with
``METAL_SHORT_RUN_ROUNDS=6``. The new markers at each check, and the
boxes in place for the route that followed, were:

=====  ==================  ==================
Check  Compact             Full size
=====  ==================  ==================
1      60 (35 boxes)       20 (11 boxes)
2      14 (43 boxes)       6 (14 boxes)
3      4 (45 boxes)        4 (18 boxes)
4      0                   0
=====  ==================  ==================

Three further routes moved 28 of the compact's 58 routed nets (1,536.3
to 1,540.7 um in all) and 11 of the full size's 50 (1,237.8 to
1,236.3 um). With its final steps the change took 5.1 min on the compact
and 5.6 min on the full size on 4 threads, against 1.0 and 0.9 min
without the check.

The deck's M4 section (groups M4, M5, V4 and V5, as ``make drc-full``
writes it) then ran on both new GDS files and on the full size's 1.5 GDS,
whose report section 3 lacked (183 s, 920 MB). ``make drc-new-markers``
compared the reports by location, against run 26 on the compact::

    rule         before    after    new   gone  new_on_changed  gone_on_changed
    M4.S.5         5868     5858      0     10               0               10
    M5.S.5         1668     1666      0      2               0                2

The markers of the two rules on each layout, and those that each change
added at new places, are listed below.

=======  ======  =====  =====  =========  ==========  ==============
Layout   Rule    1.5    1.6    1.6 fixed  New, 1.6    New, 1.6 fixed
=======  ======  =====  =====  =========  ==========  ==============
Compact  M4.S.5  5868   5902   5858       44          0
Compact  M5.S.5  1668   1682   1666       16          0
Full     M4.S.5  5334   5338   5328       10          0
Full     M5.S.5  1420   1430   1420       10          0
=======  ======  =====  =====  =========  ==========  ==============

The markers that 1.6 removed are gone from the fixed layouts too (12 on
the compact, 6 on the full size), all on routed nets. The deck's counts
on the fixed GDS files equal those of the last check on their DEFs. The
other rules of the M4 section kept their counts, and so did the M2, M3
and top sections, run on the fixed compact only (8, 18,516 and 11,860
markers).

The full size's 1.5 report also locates the three places that vanished
on 1.6: ``net3724`` facing ``net1661`` at x = 68.005 to 68.033 um,
y = 66.456 and 66.480 um, ``net3724`` facing ``_023433_`` at
x = 107.170 um, y = 85.128 and 85.152 um, and ``net192`` facing
``_037393_`` at x = 119.842 um, y = 95.784 and 95.808 um. Compared by
location, the new places of 1.6 are the ten of section 3, and the kept
place on ``_012348_`` is on the fixed layout as well.

Timing was taken from sign-off's slack checks, run on copies of the
change's configurations that point at the fixed layouts, and from
``make metal-touched`` on their extraction (ps):

==========================  =======  =========  ======  =========
Figure                      Compact  Compact    Full    Full
                            1.6      fixed      1.6     fixed
==========================  =======  =========  ======  =========
Sign-off setup, grade 1     18.1     18.1       89.7    89.7
Sign-off setup, grade 2     --       --         15.8    15.8
Sign-off hold               9.04     9.04       7.41    7.42
Touched setup, SS, grade 1  30.6     30.9       94.3    94.1
Touched setup, SS, grade 2  --       --         20.4    20.1
Touched hold, FF            17.2     17.2       19.0    19.0
Neighbour hold, FF          10.2     9.0        7.5     7.5
==========================  =======  =========  ======  =========

On the fixed compact the root clock net ``clknet_0_clk`` couples 0.12 fF
to ``eco_n3``, so the block's worst paths join the neighbour list. The
neighbour hold of 9.0 ps runs from flop 1 to the scan input of flop 0 in
``u_spare[22]``, which is sign-off's worst hold path at FF, 9.04 ps.

Not checked: the M1, local, front-end and latch-up sections did not run
on the fixed layouts, since the change routes on M2 to M7 alone, and only
the M4 section ran on the full size's. The fixed layouts are no release.
Their digests were not taken, and sign-off ran their slack checks alone.
The check clears only new markers of the two rules. A place of the
release that a rerouted net takes again (``_012348_`` above) stays. The
loop is not bound to converge, and a change whose route keeps making new
places stops.
