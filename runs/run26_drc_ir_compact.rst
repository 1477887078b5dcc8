.. ----------------------------------------------------------------------
.. run26_drc_ir_compact.rst    Whole-die DRC and VSS drop of the compact
.. ----------------------------------------------------------------------

============================================================
Run 26: whole-die DRC and VSS drop of the compact derivative
============================================================

1 Whole-die DRC of the compact GDS (DR-66)
==========================================

``make OUTLINE=compact drc-full`` ran the flow's deck over the whole die
of the compact derivative's final GDS, from the release build whose final
DEF and netlist match ``eco/compact_1_5.sha256``. The seven sections and
the latch-up copy ran side by side on six threads and ended in 30.0
minutes (57 minutes for the full size in run 20). The target exits
non-zero, as it must with any marker::

    copy     mode         threads   wall_s  peak_MB  result
    m2       tiles:20:1         2  1762.26     2408  DRC FAIL: 8 markers in 1 rule
    front    deep               1  1797.76     2956  DRC FAIL: 78 markers in 2 rules
    local    tiles:20:1         1  1781.73     1933  DRC FAIL: 12609 markers in 4 rules
    m1       tiles:20:1         1  1004.20      928  DRC FAIL: 11959 markers in 1 rule
    m3       tiles:20:1         1   573.18      746  DRC FAIL: 18516 markers in 1 rule
    m4       deep               1   173.96      913  DRC FAIL: 7594 markers in 6 rules
    top      deep               1   172.74      759  DRC FAIL: 11860 markers in 3 rules
    latchup  flat               1    74.73     1321  DRC PASS: no marker in 1 rules

The compact GDS has the same 18 rule classes as the full-size GDS of 1.4
in run 20, and no other. The counts by rule are listed below.

=================  =============  ============
Rule               1.4, full      1.5, compact
                   size (run 20)
=================  =============  ============
GATE.S.1           44             77
GATE.ACTIVE.S.4    3              1
LIG.S.4-5          11,754         11,829
LIG.LISD.S.7       496            496
V0.S.1             281            280
LIG.SDT.S.8        4              4
M1.S.2             11,877         11,959
V1.S.4             8              8
V2.M3.AUX.2        24,768         18,516
M4.S.5             5,334          5,868
M5.S.5             1,420          1,668
V4.M5.AUX.2        65             2
M4.S.3             33             32
M4.S.4             23             22
V5.M6.AUX.2        2              2
M8.W.2             14,850         11,824
V7.M8.AUX.2        21             24
V6.M7.AUX.2        10             12
Total              70,993         62,624
=================  =============  ============

The supply stack classes (V2.M3.AUX.2, M8.W.2) fall with the smaller
grid. V4.M5.AUX.2 falls from 65 to 2. On 1.4, 63 of its markers lie on
the one-cut stacks at x = 29.158 um, where an M9 VSS strap overlaps the
row pieces beside the capture pair by 0.104 um (section 3). The compact
grid has no such stack, and both outlines keep the 2 markers inside the
grid's via cell ``VIA45_1_4_114_114``.

GATE.S.1 rose from 44 to 77. ``make drc-pairs`` with that rule alone
places every marker of both layouts between two neighbouring cells, never
inside one. On the compact, 70 lie between cells abutting in a row and 7
across a row boundary (40 and 4 on 1.4). Every one of the compact's, and
all but 10 of 1.4's, lie beside an ``AO332x1`` or ``OA332x1`` cell. The rule is a kit-cell class of run 6,
and the rise was not traced further.

2 Markers of the tie cells
==========================

``make OUTLINE=compact drc-pairs`` on the compact's final DEF and spare
list gives the rates of run 20. The 80 tie cells of the 40 islands hold
320 LIG.LISD.S.7 and 80 V0.S.1 markers, and outside the islands 44 ties
hold 176 and 44, 152 ``ICGx2`` (91 LVT, 61 SLVT) and 4 ``DFFASRHQNx1``
one V0.S.1 marker each::

    rule          side     cells  markers  per_cell  master_cells  per_master_cell  within  between
    LIG.LISD.S.7  islands    880      320    0.3636            80           4.0000     320        0
    LIG.LISD.S.7  outside  49452      176    0.0036            44           4.0000     176        0
    V0.S.1        islands    880       80    0.0909            80           1.0000      80        0
    V0.S.1        outside  49452      200    0.0040           200           1.0000     200        0

No marker was fixed, and the flow and layout are as released. Sign-off's
deck, on its windows, passed on the compact outline (run 24).

3 VSS drop at the capture pair (DR-67)
======================================

Sign-off's static drop on the compact outline (run 24) is 1.244 % on VDD
and 1.776 % on VSS, the VSS worst being 11.2 mV at ``hold5865``
(29.349, 73.44). The point lies on the VSS rail between rows 251 and 252,
at the west end of their row pieces, which begin at x = 29.106 um, the
end of the 2 um row halo east of ``u_cap1``. The supply nets of the final
DEF place the nearest stacks from the rails up to the M9 straps as
follows.

====  ==========================  ===========================  ==============
Rail  Rails at the point (y, um)  Nearest stack to M9 (x, um)  From the point
====  ==========================  ===========================  ==============
VSS   73.44                       40.695                       11.35 um
VDD   73.17 and 73.71             32.495                       3.15 um
====  ==========================  ===========================  ==============

The M9 VSS strap at 29.095 to 30.695 um lies over the point but has no
stack to its rail. It overhangs the row pieces' ends by 11 nm, and the
grid generator places a stack there by extending the M2 rail to the
strap's edge. The SRAM grid's 2 um halo around ``u_cap0`` and ``u_cap1``
ends at 29.088 um, 7 nm short of the strap, and beside it the generator
did so on only 45 of the 165 VSS rails (y 36.72 to 121.5 um), in a
pattern that repeats at the SRAMs' pitch of 43.2 um. It left the other
120 without a stack and without a warning, so they are fed only at the
next VSS strap, 11.59 um from the row end. The VDD straps stand 2.6 um
east of the VSS straps, so the first one (31.695 to 33.295 um) lies
wholly over the row pieces and every VDD rail there has its stack
3.39 um from the row end. The uneven drop therefore comes from VSS rail
ends more than three times as far from their stacks as the VDD rail
ends.

The drop at the row end splits exactly on the missing stack, as the table
below shows (sign-off's VSS voltages at the first cell of each rail).

===============================  =====  ==========  ========
VSS rails beside the pair        Rails  Mean (mV)   Max (mV)
===============================  =====  ==========  ========
Stack at the strap, x 29.895     45     0.32        0.85
First stack at x 40.695          120    3.60        11.19
===============================  =====  ==========  ========

Along the rail at y 73.44 the drop is 11.19 mV at the row end and
1.71 mV at the stack, so 9.5 mV of it lies in the 11.6 um of M1 and M2
rail. The full size has the same column. Its strap at 27.61 to 29.21 um
overlaps the rails by 0.104 um, 63 of 243 rails have a one-cut stack
there, and the rest are fed 10.10 um away (VDD 1.90 um). Its VSS worst,
1.33 % at ``rebuffer744`` (29.916, 110.7), lies in this column too, with
6.5 mV along the rail. The two rows beside each worst rail draw about the
same power at sign-off (37.6 uW compact, 36.8 uW full size), but the
compact rail is 1.49 um longer and more of its load stands near the row
end (19.3 uW within 3 um of it, against 13.7 uW), so the load's mean
distance from the stack is 7.87 um against 6.17 um. The VDD worst of the
compact (1.244 % at x 140.427 um) has the same cause beside ``u_ws``,
where a VDD strap overhangs the row pieces by 0.543 um and 36 of the 44
VDD rails have no stack under it.

A copy of the compact floorplan database (before the grid) was taken
through ``flow/pdn.tcl`` with the SRAM grid's halo changed. At 2.0 um it
gives the release's 2,297 VSS and 2,332 VDD rail stacks. At 1.9, 1.5 and
1.0 um every one of the 165 VSS rails beside the pair has its stack
(2,417), and the 36 VDD rails beside ``u_ws`` get theirs. The drop of such
a grid was not analysed.

4 Drop bound with the SRAMs 10 % higher
=======================================

``make ir-estimate`` bounded only grade 2 of the full size. It now takes
the sign-off report of the outline's fastest grade (grade 2 on the full
size, grade 1 on the compact outline) and is one of the compact outline's
own checks. On the compact, the SRAMs' locked figures are the
specification's at grade 1, so the bound covers SRAM power 10 % over
them. The report of ``make OUTLINE=compact ir-estimate`` on run 24's
sign-off is::

    rail   sign-off %  bound %  limit %
    VDD         1.244    1.368     2.00
    VSS         1.776    1.953     2.00
    Estimate: SRAM power raised by 10 %, drop scaled by the whole share

The VSS bound is within the 2 % limit by 0.047 % (0.30 mV), and VDD by
0.632 %. The full size gives 1.571 and 1.600 % on grade 2, as before.
``make ir-estimate-bad`` fails on the raised drop (VSS bound 2.090 %) and
on the report without drop figures on both outlines, and a missing report
fails the estimate.

No grid change is needed for the limit, and none was made. The thin
margin comes from the 120 VSS rails without a stack. Adding those stacks
is a change in metal only. It extends the M2 rail 11 nm to the strap's
edge, as on the other 45, and adds the vias and pads from V2 to V8, with
any signal wire in their footprint routed again. M1 and the M9 straps, which
are the pins, stay as they are. By the table of section 3 it should bring
those row ends near the drop of the rails that have the stack (at most
0.85 mV), and a later build gets the stacks from a 1.9 um SRAM grid
halo.

5 Not run
=========

The drop of a grid with the added stacks was not analysed, and no
sign-off ran in this run. The halo trials counted stacks on the
floorplan copy only, with no placement, route or DRC. The specification's
table of own checks by outline (section 15.5) still shows no drop bound
for the compact outline.
