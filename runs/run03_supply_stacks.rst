.. ----------------------------------------------------------------------
.. run03_supply_stacks.rst    Narrow supply via stacks and the RTL check
.. ----------------------------------------------------------------------

===================================
Run 3: narrow supply via stacks
===================================

1 Layout
========

The supply grid's via stacks from the rails to the M9 straps, and from
the SRAM pins to M9, were held to four columns of cuts. The layout was
rebuilt from the floorplan on the netlist of run 2 and judged by the full
sign-off run.

2 Results
=========

The narrow stacks cleared M7.W.2, and the drop did not grow. The flow's
own drop analysis, with its default activity, read twice the drop on
VSS (54 to 117 mV), so sign-off's power and drop checks were run on the
new grid before the full run. The table below compares the two runs.

============================  ==============  ==============
Figure                        Run 2           Run 3
============================  ==============  ==============
M7.W.2 markers (judged)       2,095           0
Stock markers (not judged)    137,645         51,086
IR drop                       1.45 %          1.33 %
Setup slack, func SS          +19.2 ps        +18.7 ps
Hold slack, func FF           +7.2 ps         +3.4 ps
Cell area                     9,240 um2       9,191 um2
============================  ==============  ==============

3 Verdict
=========

The run failed rtl, which compared the layout with RTL that had changed
after its synthesis (the NEQ solver and output unit), and record.

::

    PASS  drc          3 of 3 items passed, 459 s
    FAIL  rtl          5 of 6 items passed, 466 s
            fail registers: 38 of 11661 registers' next states differ from the RTL: u_neq.busy_q,
            u_neq.fill_data[0], u_neq.fill_data[10], u_neq.fill_data[11], u_neq.fill_data[12] and 33 more
    PASS  ir           2 of 2 items passed, 533 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL ccal (not signed off): 27 passed; failed: rtl, record

Hold at FF was 3.4 ps at sign-off and 2.0 ps by the flow's extraction,
against 7 to 8 ps in runs 1 and 2 with the same settings, so the margin
that repair leaves after the tree varies by several ps from one run to
the next. The repair round on the routed layout now counts ends under
6 ps of hold as left (run 4).
