.. ----------------------------------------------------------------------
.. run06_full_die_drc.rst    The flow's DRC deck over the whole die
.. ----------------------------------------------------------------------

==================================
Run 6: DRC over the whole die
==================================

1 Runs
======

Sign-off checks 66 of the die's 330 windows of 10 um a run (design
review DR-27). ``make drc-full`` runs the flow's KLayout deck for ASAP7
(the one that the stock flow's ``drc`` target runs) over the whole final
GDS, writes the marker database and a count per rule to
``build/ccal/drc_full``, and fails on any marker, on a rule that the
report lacks and on a line that it cannot read. ``make drc-full-bad``
shows it pass on two M4 wires 24 nm apart and fail on the same wires
12 nm apart, with two markers of M4.S.1 and no other rule.

The GDS needs no preparation. Its pin shapes (datatype 251) are all
drawn on datatype 0 as well, which the deck reads, and the SRAMs are
empty cells, so the deck sees none of their metal.

The deck as the stock flow runs it, hierarchically, reached the
latch-up rule ACTIVE.LUP.1 after 20 minutes on the layout of run 5 and
had not left it 50 minutes later. The rule grows each of about 150,000
device regions by 30 um and merges them. Flat, the whole deck sat on the
well enclosure rule ACTIVE.WELL.EN.1 for over ten minutes. The target
therefore runs two copies of the deck on 4 threads: the latch-up rule
alone, flat, on the deck's input layers, with the 30 um growth done in
30 steps of 1 um (the same shapes), and the rest of the deck deep, as
the flow runs it.

On the final GDS of runs 8 and 9 (commit 003f6cc) the latch-up copy
took 93 s and found no marker. The main copy had reached line 260 of the
deck's 530 (the local interconnect rules) after 65 minutes with one
thread busy, and had not ended when this record was written. The figures
below therefore come from the layout of run 5, with the deck run in
sections side by side, each with its own rules and the deck's layer
set-up. The section from M4 to V9 ended (hierarchically, 494 s); the
front-end and V0 to M3 sections had not. Runs 8 and 9 differ from run 5
by 17 hold buffers and the 34 nets routed again to them.

2 Results
=========

The table below gives the markers of each rule on the whole die of run
5, from M4 up. A marker inside a via cell counts once for each placement
of the cell (no cell had orientation variants). Sign-off's markers on its 66
windows are given for comparison.

=============  ==========  ========  ==========================  ============
Rule           Whole die   Windows   Where                       Verdict
=============  ==========  ========  ==========================  ============
V5.M6.AUX.2    34,265      12,964    router's VIA56, stack V5    deck, stock
V7.M8.AUX.2    29,511      7,917     supply stacks, V7 arrays    stock grid
M8.W.2         14,850      4,104     supply stacks, M8 pads      deck
V4.M5.AUX.2    14,787      3,951     supply stacks, V4 arrays    stock grid
V6.M7.AUX.2    14,724      3,932     supply stacks, V6 arrays    stock grid
M4.S.5         6,008       2,588     signal wires                router
M5.S.5         1,580       737       signal wires                router
M4.S.3         30          10        signal wires                router
M4.S.4         16          10        signal wires                router
=============  ==========  ========  ==========================  ============

No rule from M4 up lies beyond those that sign-off counts as stock, and
none of V6.S.1-2-3, M7.W.2 or M5.W.2, which runs 2 and 3 dealt with.
The front end from WELL to ACTIVE, with ACTIVE.LUP.1, gave the markers
below.

===============  ==========  ========  ======================  ==========
Rule             Whole die   Windows   Where                   Verdict
===============  ==========  ========  ======================  ==========
GATE.S.1         33          22        FILLERxp5 beside cells  kit cell
GATE.ACTIVE.S.4  1           1         AO211x2 by AO21x1       kit cells
ACTIVE.LUP.1     0           0         --                      clean
===============  ==========  ========  ======================  ==========

3 Causes
========

**Deck errors.** The deck checks V5.M6.AUX.2 and V7.M8.AUX.2 on the
vertical edges of the cut, though M6 and M8 run horizontally. It
therefore flags every VIA56 of the router (26,840), whose cut is exactly
as high as the 32 nm M6 wire, as the rule asks. It checks M8.W.2 (60 nm)
on M8 shorter than 400 nm, where the design rule manual sets it for
lengths of 400 to 1,200 nm. The M8 pads of the stacks are 396 by 40 nm,
so only M8.W.1 (40 nm) applies, which they meet, with 4 nm of length to
spare.

**Supply stacks.** V4.M5.AUX.2, V6.M7.AUX.2, V7.M8.AUX.2 and the 7,425
single V5 cuts of V5.M6.AUX.2 ask a cut to be exactly as wide as the
metal above it, which suits a cut on a wire of its own width. The
four-column arrays of ``add_pdn_connect -max_columns 4``
(``flow/pdn.tcl``, core and SRAM grids, 7,362 stacks) put cuts of 24 and
32 nm in M5 and M7 pads of 366 and 374 nm, so the two inner cuts of each
array break it, and V7 cuts of 32 nm lie in M8 pads of 40 nm. The
single-cut stacks beside the west SRAM column (x = 29.158 um) have M5
pads of 46 nm and M6 pads of 54 nm. The wrong edges that the deck checks
on V7 hide nothing here, since those cuts fail either way. The
platform's grids break the same rules. One column a stack would clear
the arrays but not the single-cut pads, and would quadruple the stacks'
resistance against a drop of 1.53 % of a 2 % limit, so no change is
proposed.

**Kit cells.** The gates of the platform's FILLERxp5 start 0.5 nm
above those of the cells beside it (y = 91.525 against 91.5245 um at
(95.82, 91.52)), so the deck's exact gate pitch (GATE.S.1, 54 nm) sees a
sliver where the pitch is 108 nm. The marker of GATE.ACTIVE.S.4 lies
where AO211x2 abuts AO21x1 (62.08, 133.95). Both are the kit's drawing
and no fault of the layout. FILLERxp5 could leave FILL_CELLS, but it
fills the gaps of one site that no other filler fits.

**Router.** M4.S.3, M4.S.4, M4.S.5 and M5.S.5 are the manual's tip and
parallel-run rules between wires on adjacent tracks, which the
platform's technology LEF does not give the router. They are real by
the manual: at (196.480, 128.160) an M4 wire ends 1 nm past the start
of one on the next track, against a run of 44 nm. Only a technology
LEF that states them as end-of-line rules can mend them, which is the
platform's and was not tried.

4 Not checked
=============

The front-end rules from GCUT to LIG and the rules of V0 to M3 did not
end within the session, and neither did the main copy of the target on
the final GDS. On sign-off's windows
they show only the rules that stock blocks break (the kit's cells, their
abutment, and V2.M3.AUX.2 on the stacks' V2 arrays).

The deck cannot find a spacing fault between long wires on M1, M2 and
M3. Each spacing rule there drops every marker that touches a wire edge
of one length class, edges under 36 nm for S.1 and longer ones for the
others, and the gap between two long wires touches edges of both. Two M2
or M3 wires of 1 um at 10 nm, and two M3 wires at 10 nm tip to tip,
passed with no marker, while the same on M4 and M5 gave M4.S.1 and
M5.S.1. Those layers are checked only by the router's own rules.

5 Outcome
=========

Every marker found lies in a rule class that sign-off counts as stock,
so the requirement on DRC holds over what was run. None was fixed: the
deck and the cells are the kit's, the via arrays cannot change without
the IR margin, and the routing rules need a changed technology LEF. The
finding stays open in the README with these reasons, and sign-off's deck
stays the verdict.
