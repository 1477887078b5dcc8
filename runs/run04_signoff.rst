.. ----------------------------------------------------------------------
.. run04_signoff.rst    Rebuild on the current RTL and full sign-off
.. ----------------------------------------------------------------------

====================================
Run 4: rebuild and full sign-off
====================================

1 Layout
========

The block was rebuilt by ``make signoff`` from a clean build folder on
the current RTL, with the narrow supply stacks of run 3 and the repair
round counting ends under 6 ps of hold as left. The rebuild to the GDS
and views took about two minutes. The repair round found setup at
+22.0 ps and hold at +8.8 ps by the flow's extraction and passed the
layout on unchanged.

The sign-off run inside ``make signoff`` failed constrained, because the
make file exports the variable that leaves scan_en free in the layout
flow, and the functional constraints then cut scan_en in every mode::

    FAIL  constrained  18 of 19 items passed, 341 s
            fail inputs: 1 inputs are cut in every mode (give an asynchronous one a set_max_delay): scan_en

The target now runs sign-off without that variable. The run below was
made on the same layout from a plain shell.

2 Verdict
=========

Every check passed but record, which needs a run with --record.

::

    PASS  placement    4 of 4 items passed, 20 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  grid         7 of 7 items passed, 32 s
    PASS  structure    6 of 6 items passed, 33 s
    PASS  design       14 of 14 items passed, 34 s
    PASS  bench        13 of 13 items passed, 38 s
    PASS  coverage     3 of 3 items passed, 53 s
    PASS  macros       15 of 15 items passed, 66 s
    PASS  crossings    4 of 4 items passed, 77 s
    PASS  equiv        6 of 6 items passed, 101 s
    PASS  electrical   13 of 13 items passed, 134 s
    PASS  parasitics   3 of 3 items passed, 136 s
    PASS  corners      11 of 11 items passed, 139 s
    PASS  slack        42 of 42 items passed, 140 s
    PASS  lvs          7 of 7 items passed, 194 s
    PASS  exceptions   3 of 3 items passed, 343 s
    PASS  clocks       10 of 10 items passed, 343 s
    PASS  constrained  19 of 19 items passed, 343 s
    PASS  sdc          20 of 20 items passed, 343 s
    PASS  routing      6 of 6 items passed, 377 s
    PASS  gatesim      20 of 20 items passed, 389 s
    PASS  mutants      2 of 2 items passed, 404 s
    PASS  power        3 of 3 items passed, 417 s
    PASS  drc          3 of 3 items passed, 434 s
    PASS  ir           2 of 2 items passed, 483 s
    PASS  rtl          7 of 7 items passed, 532 s
    PASS  goals        1 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ccal: run once with --record, and commit it
    SIGNOFF FAIL ccal (not signed off): 28 passed; failed: record; not applicable: frozen, antenna,
    rebuilt, levels, faults

3 Results
=========

The figures of the layout are listed in the table below.

=============================  ==============  ==============
Figure                         SS              FF
=============================  ==============  ==============
Setup slack, func              +28.6 ps        +175.5 ps
Hold slack, func               +26.3 ps        +8.9 ps
Setup slack, shift             +90.2 ps        +196.5 ps
Clock arrival (mean)           180.7 ps        116.2 ps
=============================  ==============  ==============

The other figures are listed below.

=============================  ==================
Figure                         Value
=============================  ==================
TNS, every mode and corner     0
Clock skew                     26.0 ps
Clock slew                     32.2 ps
Port skew                      10.5 ps
Cell area                      9,198 um2
Utilization                    62.8 %
Placed cells                   55,901
Registers                      11,661
Wire length                    452,798 um
Power, workload at SS          58.2 mW
IR drop                        1.53 %
Router violations              0
Deck markers, judged           0
=============================  ==================

The worst setup path runs through the lane 0 complex multiplier
(operand_a[17] to mul_rr[23]). The worst hold ends at FF are scan shift
paths between neighbouring registers, at +8.9 ps.

4 Unchecked
===========

The deck ran on 66 of the die's 330 windows. A second draw of 66
windows (``--only drc --seed 7``) passed as well, and a check of the
whole die for the M7 width rule alone found no marker. Windows outside
both draws are unchecked::

    PASS  drc          3 of 3 items passed, 238 s
            note: the deck ran on 66 of the die's 330 windows; --seed draws others
            note: 52865 markers lie in 17 rules that stock blocks break too, and are not judged
