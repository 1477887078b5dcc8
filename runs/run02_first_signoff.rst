.. ----------------------------------------------------------------------
.. run02_first_signoff.rst    First full sign-off run of ccal
.. ----------------------------------------------------------------------

==============================
Run 2: first full sign-off
==============================

1 Layout
========

The layout was rebuilt from a clean build folder with the committed
scripts and judged by the full sign-off run, which took 16 minutes. The
stage times of the rebuild are listed below.

=========  ========  =========  ========
Stage      Time (s)  Stage      Time (s)
=========  ========  =========  ========
synth      8         route      22
floorplan  7         eco        5
place      33        final      10
cts        18        gds        15
grt        19        views      11
=========  ========  =========  ========

2 Verdict
=========

Every check passed but drc and record. The verdict lines are below.

::

    PASS  slack        42 of 42 items passed, 363 s
    PASS  routing      6 of 6 items passed, 812 s
    FAIL  drc          3 of 4 items passed, 814 s
            fail rule/M7.W.2: 2095 of 'Max. horizontal width of M7 : 640nm' at (171.41, 122.85)
            in ccal, (168.81, 123.12) in ccal, (171.41, 123.39) in ccal and 2092 more; stock blocks have none
            note: the deck ran on 66 of the die's 330 windows; --seed draws others
            note: 137645 markers lie in 20 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 946 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ccal: run once with --record, and commit it
    figures: ... cell_area_um2=9240 wire_length_um=4.7228e+05 power_mw=58.327 period_ns=0.8138
             setup_slack_ns=0.019208 hold_slack_ns=0.007178 ...
    SIGNOFF FAIL ccal (not signed off): 27 passed; failed: drc, record

The main figures of the layout are listed in the table below.

=============================  ==============
Figure                         Value
=============================  ==============
Setup slack, func SS           +19.2 ps
Hold slack, func FF            +7.2 ps
Hold slack, func SS            +18.4 ps
Clock latency, SS              186 ps
Clock skew                     20.7 ps
Clock slew                     35.1 ps
Port skew                      9.8 ps
Cell area                      9,240 um2
Utilization                    62.9 %
Placed cells                   56,078
Power, workload at SS          58.3 mW
IR drop                        1.45 %
Router violations              0
=============================  ==============

The worst setup path runs from a lane operand register through the
complex multiplier (gen_lane[0].u_lane.operand_a[6] to mul_rr[30]). The
worst hold ends are the coupler stores' write inputs from the ingest
registers, with 7.2 ps over the SRAMs' 50 ps hold time.

3 Diagnosis
===========

Every marker of M7.W.2 lies on a supply via stack, one on each rail
where a 1.6 um M9 strap crosses it. The stack from the M2 rails to M9 had
arrays of 14 cuts, so its M7 pad was as wide as the strap. The deck
limits M7 to 640 nm across, and a check of the whole die over that rule
alone found 7,362 markers. The same stacks leave M5 pads over that
layer's 480 nm limit (M5.W.2), which the platform's grids break too and
sign-off does not judge.

4 Fix
=====

The stacks' via arrays were held to four columns (add_pdn_connect
-max_columns 4, also in the SRAM grids), which gives M7 pads of 374 nm
and M5 pads of 366 nm, neither an even multiple of the layer's minimum
width. See run 3.

The record check fails until a run is made with --record, which writes
the layout's figures to the record of runs.
