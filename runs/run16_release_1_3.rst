.. ----------------------------------------------------------------------
.. run16_release_1_3.rst    Release 1.3: clean build, sign-off, release run
.. ----------------------------------------------------------------------

=======================================
Run 16: release 1.3, spare-cell layout
=======================================

1 Build and sign-off
====================

A fresh clone at c819070 ran ``make signoff SIGNOFF_ARGS=--record`` from
an empty build folder on 8 threads. It ended in SIGNOFF PASS, with every
own check passing, in 2,205 s (36.8 minutes); the sign-off run of the
rehearsal (run 17) ran beside it for its first 15 minutes::

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed, 931 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       13 of 13 items passed, 634 s
    SIGNOFF PASS ccal: 30 passed; not applicable: frozen, antenna, levels, record

The build equals the one of trial 3 (run 15) in every figure, and a
rebuild on 8 threads in ``build/metal/base`` gave the same final DEF and
netlist, whose digests ``eco/release_1_3.sha256`` holds. Commit d7a1628
adds the recorded figures, and at that commit ``signoff run
signoff/ccal.toml --release`` passed on the same build (31 passed, record
17 of 17), and ``.ci/run`` passed in a fresh clone with an empty HOME in
339 s.

2 Figures
=========

The figures of the release are listed below against release 1.2.

=======================================  =================  =================
Figure                                   1.2 (run 14)       1.3
=======================================  =================  =================
Logic power, goal at most 17.4 mW        15.921 mW          15.844 mW
Setup SS / hold FF / hold SS             +17.7 / +9.7 /     +14.7 / +7.3 /
                                         +24.7 ps           +21.3 ps
IR drop VDD / VSS                        1.49 / 1.34 %      1.05 / 1.32 %
Synthesized / placed logic cells         44,936 / 53,431    45,550 / 50,386
Cell area, utilization                   8,976 um2, 56.8 %  8,779 um2, 56.1 %
SLVT share of logic cells                7.1 %              8.0 %
Hold buffers                             5,490              1,610
Repair buffers                           2,587              2,679
Clock buffers, gates                     860, 152           891, 152
Register insertion SS / FF               166.2 / 107.9 ps   172.9 / 111.9 ps
Register arrival spread SS / FF          25.6 / 17.1 ps     37.2 / 29.0 ps
Chains                                   5 x 1,458,         5 x 1,468,
                                         3 x 1,457          3 x 1,467
Wire length                              429,881 um         436,889 um
Coverage, mutants                        99.2 / 97.1 %,     99.2 / 97.1 %,
                                         29/30, 17/20       29/30, 17/20
=======================================  =================  =================

The spare cells' own share is small: the 80 spare flops are clocked at
every edge (the registers of that kind rose from 756 to 836 and from 1.041
to 1.132 mW), and the hold buffers fell from 0.227 to 0.142 mW. The Vt
recovery swapped 1,308 cells, and the cones kept 45.3 ps before and after
it::

    Cones: 29 registers and 11 ports, setup 45.3 ps before, 45.3 ps after

Sign-off's structure check found no constant output in the islands (their
outputs drive no net), and its coverage counts no point in them, so the
configuration needs no entry for the spare cells. The register arrival
spread grew from 25.6 to 37.2 ps at SS; the mean is
6.7 ps over 1.2's and inside the window. The hold buffers by kind of end
(``make hold-buffers``) are listed below.

=============================  ========  =======
Kind of end                    Buffers   Links
=============================  ========  =======
Scan link, same gate           151       110
Scan link, across gates        258       219
Functional, same gate          13        13
Functional, across gates       386       313
Scan ports                     20        8
Ports and SRAM pins            754       434
Ends of more than one kind     28        27
All                            1,610
=============================  ========  =======

Of the 11,733 scan links, 438 cross from one gate subtree to another (6,234
on the place-ordered trial of run 15).

3 Slack before the Vt recovery (DR-44)
======================================

``make slack-before-recovery`` on the release build wrote the DEF of the
layout before the recovery stage and ran sign-off's slack check on it::

    PASS  slack        42 of 42 items passed, 171 s
    figures: period_ns=0.8138 setup_slack_ns=0.014675 hold_slack_ns=0.007333

The final layout reads 0.014677 ns, so the recovery cost no setup slack:
the flow's worst path before it was 11.5 ps, under the kept margin of
20 ps, and no cell on a path under 20 ps stayed swapped. Of the 13.9 ps
lost since release 1.1, none went in the recovery. On release 1.2, with
10 ps kept, the recovery took 1.4 ps (run 15).

4 Whole-die DRC
================

``make drc-full`` ran the flow's deck over the whole die of the 1.3 GDS in
2,206 s, in its seven sections and the latch-up copy side by side, and
every copy ended::

    copy     mode         threads   wall_s  peak_MB  result
    m2       tiles:20:1         2  1821.94     3451  DRC FAIL: 8 markers in 1 rule
    front    deep               1  2201.95     3673  DRC FAIL: 23 markers in 2 rules
    local    tiles:20:1         1  1912.68     2516  DRC FAIL: 12522 markers in 4 rules
    m1       tiles:20:1         1   847.96      948  DRC FAIL: 11961 markers in 1 rule
    m3       tiles:20:1         1   473.26      752  DRC FAIL: 24820 markers in 1 rule
    m4       deep               1   132.15      929  DRC FAIL: 7301 markers in 6 rules
    top      deep               1   144.13      779  DRC FAIL: 14881 markers in 3 rules
    latchup  flat               1    65.00     1662  DRC PASS: no marker in 1 rules

Every marker lies in a rule that run 10 found on the 1.1 GDS and that run
6 explains by the kit's cells, the supply stacks and the deck.
GATE.ACTIVE.S.4, which 1.1 had and 1.2 had not, is back with one marker,
outside the islands. LIG.LISD.S.7 rose from 176 to 492 markers and V0.S.1
from 200 to 279; 320 and 81 of them lie in the spare islands, whose small
cells, ties and AOI22 and OAI22 of the weakest drive stand one site apart.
None was fixed, for the reasons of run 6.

5 Not run
=========

``make path-families`` was not run on the release.
