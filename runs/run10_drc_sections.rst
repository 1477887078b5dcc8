.. ----------------------------------------------------------------------
.. run10_drc_sections.rst    The flow's DRC deck in sections, whole die
.. ----------------------------------------------------------------------

==================================================
Run 10: the deck in sections over the whole die
==================================================

1 Runs
======

``make drc-full`` now splits the flow's KLayout deck for ASAP7 at its
rule groups into seven sections and runs them side by side, each as its
own KLayout process on a generated copy of the deck that keeps the
deck's header and layer set-up and only the section's rules. The
latch-up copy of run 6 runs beside them unchanged. The copies are
written to ``DRC_FULL`` in the build folder, and the target fails unless
every one of the deck's 271 outputs is in exactly one copy.
``make drc-full-bad`` shows that check fail on a set of copies that
lacks the M2 section and on one that holds it twice. Each copy writes its report,
log, wall time, peak memory and marker count per rule, and
``copies.rpt`` collects them.

The run below was made on the final GDS of release 1.0 (commit a3945e0),
on a machine of 15 cores and 47 GB that other long jobs shared, with at
most five copies at a time and six threads in all. The sections and
their modes are given in the table below.

=======  ===================================================  =======  ===========  =======
Section  Rule groups of the deck                              Outputs  Mode         Threads
=======  ===================================================  =======  ===========  =======
front    WELL, FIN, GATE, ACTIVE, GCUT, NSELECT/PSELECT, SDT  71       deep         1
local    LISD, LIG, V0                                        40       tiles 20 um  1
m1       M1                                                   7        tiles 20 um  1
m2       M2, V1                                               18       tiles 20 um  2
m3       M3, V2, V3                                           27       tiles 20 um  1
m4       M4, M5, V4, V5                                       30       deep         1
top      M6, M7, V6, V7, M8, M9, V8, V9, grid                 76       deep         1
latchup  ACTIVE.LUP.1 alone, 30 steps of 1 um                 2        flat         1
=======  ===================================================  =======  ===========  =======

The front section leaves out ACTIVE.LUP.1, which the latch-up copy owns.
The grid checks at the end of the deck are switched off in the deck
itself (``OFFGRID = false``), as the flow runs it, so six of the top
section's outputs do not run.

2 Modes
=======

A first pass ran every section in tiles of 20 um (the deck's 1 um
border) below M4 and deep from M4 up, and single sections were then run
again in the other modes. Each ran on one thread, with five or six such
processes at once, so the times compare within a row and not with the
final run.

=======  =====================  ======================  ===================
Section  Deep                   Tiles of 20 um          Flat
=======  =====================  ======================  ===================
front    3,099 s                stalled, see below      --
local    stopped after 40 min   3,029 s                 --
m1       stopped after 17 min   1,415 s, 0.96 GB        1,428 s, 2.1 GB
m2       stopped after 40 min   5,310 s                 --
m3       --                     844 s                   --
m4       232 s                  --                      --
top      226 s                  --                      --
=======  =====================  ======================  ===================

In tiles, a rule that reaches 1 mm widens every tile to the whole die.
GATE.AUX.2 sizes the gates by 1 mm, and the front end sat on it for 25
minutes in tiles before it was stopped, where deep mode took 36 s. Run
alone in tiles, the rules from ACTIVE to SDT stalled the same way on
ACTIVE.AUX.3 (notches up to 1 mm). The front end therefore runs deep,
where its slowest rule is GCUT.GATE.EX.1 (1,568 s). Below M4 the
enclosure and spacing checks ran faster in tiles. LIG.LISD.S.9B took 322
s in tiles against 1,269 s deep, and the first enclosure check of
V1.M1.EN.1 took 622 s in tiles and had not ended after 20 minutes deep.
On M1, deep kept pace with tiles rule by rule until it was stopped, and
flat took the same time as tiles with twice the memory. No rule of a
tiled section reaches past the 1 um border. The M2 section, the longest,
has two threads, which tiles put to use.

3 Results
=========

The final run started five copies at once and each of the others as a
copy ended. It took 33 minutes, and every section ran to its end. The
table below gives each copy's time, peak memory and markers.

=======  ========  =========  ========  =====
Section  Wall (s)  Peak (MB)  Markers   Rules
=======  ========  =========  ========  =====
local    1,967     2,557      11,898    4
front    1,891     3,897      34        2
m2       1,806     3,034      8         1
m1       1,051     962        11,808    1
m3       599       808        24,768    1
m4       134       925        7,701     6
top      115       772        14,881    3
latchup  60        1,728      0         0
=======  ========  =========  ========  =====

Every count equals that of the first pass, and the front end's that of
its deep trial. A deep section reports a marker inside a via cell once
for the cell, and a tiled section reports a marker that crosses a tile
boundary once for each tile (M1.S.2 counts 11,808 for 11,807 markers,
LIG.S.4-5 11,663 for 11,657). The table below therefore counts each
marker once for each placement of the cell that holds it.

===============  =========  ==================================  ====================
Rule             Markers    Where                               Verdict
===============  =========  ==================================  ====================
V5.M6.AUX.2      34,265     router's VIA56, single V5 cuts      deck, stock grid
V7.M8.AUX.2      29,511     supply stacks, V7 arrays            stock grid
V2.M3.AUX.2      24,768     supply stacks, VIA23 arrays         stock grid, new
M8.W.2           14,850     supply stacks, M8 pads              deck
V4.M5.AUX.2      14,787     supply stacks, V4 arrays            stock grid
V6.M7.AUX.2      14,724     supply stacks, V6 arrays            stock grid
M1.S.2           11,807     SDFHx1, SDFHx2, SDFHx3              kit cell, new
LIG.S.4-5        11,657     SDFHx1, SDFHx2, SDFHx3              deck and kit, new
M4.S.5           6,008      signal wires                        router
M5.S.5           1,580      signal wires                        router
LIG.LISD.S.7     116        TIELOx1, TIEHIx1                    deck and kit, new
V0.S.1           115        ICGx2, TIELOx1, DFFASRHQNx1,        kit cell, new
                            TIEHIx1
GATE.S.1         33         FILLERxp5 beside cells              kit cell
M4.S.3           30         signal wires                        router
M4.S.4           16         signal wires                        router
V1.S.4           8          DFFASRHQNx1                         kit cell, new
LIG.SDT.S.8      4          DFFASRHQNx1                         kit cell, new
GATE.ACTIVE.S.4  1          AO211x2 by AO21x1                   kit cells
ACTIVE.LUP.1     0          --                                  clean
===============  =========  ==================================  ====================

From M4 up and in the front end every figure equals run 6's on the
layout of run 5. Of the 258 rule names that ran, the 239 not in the
table gave no marker.

4 Causes
========

Seven rules lie outside the classes that run 6 explained. Each marker of
them was opened in the GDS with KLayout's Python and lies wholly inside
one placed cell, or one via cell, at the same place in every placement.

**Kit cells.** Every placement of the scan flip-flops SDFHx1, SDFHx2 and
SDFHx3 (11,657 in all, both threshold voltages) carries one LIG.S.4-5
marker, and one M1.S.2 marker for x1 or two for x2 and x3. In SDFHx1 the
M1 corners at (0.595, 0.189) and (0.612, 0.171) um of the cell are 24.8
nm apart against 25 nm. Its LIG corners at (0.756, 0.101) and (0.772,
0.120) um are 24.8 nm apart, and LIG.S.4-5 asks 31 nm of LIG whose edges
are all 24 nm or less. One of the two has an edge of 39 nm that the
marker touches, and the deck's filter would drop the marker if it read
the edges of LIG, but it reads those of LISD. In ICGx2 two V0 cuts are
26.6 nm apart corner to corner against 27 nm (V0.S.1), and TIELOx1,
TIEHIx1 and DFFASRHQNx1 carry the same rule. In DFFASRHQNx1 two pairs of
V1 cuts are 25.5 and 26.9 nm apart against 27 nm (V1.S.4), and a LIG
lies 3 nm from SDT against 14 nm for shapes on different nets
(LIG.SDT.S.8), which the deck cannot tell. In TIELOx1 and TIEHIx1 a LIG
faces a LISD 14 nm away, which meets LIG.LISD.S.6 (14 nm), but the deck
checks LIG.LISD.S.7, a 15 nm rule for corners, on facing edges as well,
four times a cell. All of these are the kit's drawing and no fault of
the layout.

**Supply stacks.** V2.M3.AUX.2 asks a V2 cut to be as wide as the M3
above it, as on V4, V6 and V7. The 6,192 four-column VIA23 arrays of the
core grid's M2 to M9 stacks (``add_pdn_connect -layers {M2 M9}
-max_columns 4``) put cuts of 18 nm in M3 pads of 370 by 34 nm, so all
four cuts of each array fail.

**Fix.** Nothing in these classes comes from placement or routing. The
kit-cell markers can only be mended in the kit's cells or waived for
those cells, and every scan register of the block is an SDFH cell. The
two deck errors are mended in the deck, by filtering LIG.S.4-5 on LIG
edges and limiting LIG.LISD.S.7 to corner pairs. The V2 arrays fall
under run 6's reasoning on the stacks. A single cut still sits in an M3
pad wider than itself, and fewer cuts would raise the stacks' resistance
against the IR margin, so no change is proposed.

5 Not checked
=============

The first pass's front end in tiles did not end and was stopped after 46
minutes. The trials marked as stopped in section 2 were ended once their
logs had shown the slower rule. The deck's blindness to spacing faults
between long wires on M1, M2 and M3 (run 6, section 4) is unchanged.

6 Release 1.1
=============

The same target ran on the final GDS of release 1.1, from ``make
signoff`` at commit 17d44b9, with five copies at a time and six threads.
Every section ended, the longest (front) after 1,735 s, as listed below.

=======  ========  =========  ========  =====
Section  Wall (s)  Peak (MB)  Markers   Rules
=======  ========  =========  ========  =====
front    1,735     3,720      34        2
local    1,721     2,559      11,902    4
m2       1,574     3,435      8         1
m1       884       964        11,812    1
m3       449       828        24,768    1
m4       125       934        7,743     6
top      124       777        14,881    3
latchup  61        1,670      0         0
=======  ========  =========  ========  =====

The rules are those of release 1.0, and only six counts changed. The table
below gives them as the reports count them.

============  ======  ======  ==============================================
Rule          1.0     1.1     Cause of the change
============  ======  ======  ==============================================
M1.S.2        11,808  11,812  The four new mask registers are SDFHx1 cells
LIG.S.4-5     11,663  11,667  The same four SDFHx1 cells
M4.S.5        6,008   6,034   Tip rule on the rerouted signal wires
M5.S.5        1,580   1,592   Tip rule on the rerouted signal wires
M4.S.3        30      32      Parallel-run rule on the rerouted wires
M4.S.4        16      18      Parallel-run rule on the rerouted wires
============  ======  ======  ==============================================

Each change lies in a class that run 6 or section 4 explains: the kit's
scan flop, and the M4 and M5 tip and parallel-run rules that the
technology LEF does not give the router. No marker outside those classes
appeared, and none was fixed.