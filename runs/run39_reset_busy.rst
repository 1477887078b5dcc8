.. ----------------------------------------------------------------------
.. run39_reset_busy.rst    Release 1.8: the two defects and their trials
.. ----------------------------------------------------------------------

=================================================================
Run 39: sts_busy at a set hand-over and the paths from rst_n
=================================================================

1 sts_busy at a hand-over
=========================

The bench's new ``sts_busy`` check compares the output after every edge
with the sets in the block, counted by the bench's own ingest model and
results. The ``backpressure`` run adds five copies of its first set, so
that the last result beat of one set and the coupler header of the next
are transferred at one edge X, and with the header one to three edges
before X. On a scratch copy of the RTL without the coupler-header term of
the ingest's busy signal, the run failed::

    bench: error at cycle 19: sts_busy 0 with 1 sets in the block
    bench: error at cycle 13036: sts_busy 0 with 1 sets in the block
    bench: hand-over at offset 0: coupler header of set B at edge 19139, last result of set A at edge 19139
    bench: error at cycle 19141: sts_busy 0 with 1 sets in the block
    case busy_handover offset 0: FAIL (seen 1)
    case busy_handover offset 1..3: pass

The dip after edge 19141 is the one edge without a busy source: the
output's busy falls after the last transfer and the ingest raised its own
only once the header had set the set's stage. The errors at cycles 19 and
13036 are the same cause seen from an empty block, where ``sts_busy``
rose one edge later than the interface gives. With the term the run
passes, and all twelve bench runs pass. Scratch copies with ``LANES`` at
3 and 5 fail offset 0 in the same way without the term (dips at 21698 and
18120) and pass the four hand-over cases with it; at ``LANES`` = 3 the run
still fails its solver pace check, as it must at three lanes. Mutant
``busy_01_header_not_counted`` keeps the failing case in ``make
mutants-change``.

2 Paths from rst_n
==================

``make reset-paths`` times every path from ``rst_n`` with the set and
clear arcs of flops enabled, which the flow and sign-off leave off, in
each mode and grade of the outline at SS and FF, and fails if ``rst_n``
reaches ``s_axis_tready`` or ``m_axis_tvalid``. On the released layouts
of 1.6 and 1.7, rebuilt from commit f074712, every one of the 20 runs
failed. The setup slack from ``rst_n`` to the two outputs, in ps
(``s_axis_tready`` / ``m_axis_tvalid``), is listed below.

=====================  ===========  ===================  ===================
Layout                 Mode         SS                   FF
=====================  ===========  ===================  ===================
Full size, 1.6         func, g. 1   -384.87 / -441.71    -196.16 / -238.12
Full size, 1.6         func, g. 2   -458.85 / -515.69    -270.14 / -312.10
Full size, 1.6         shift, g. 1  -542.00 / -558.84    -356.43 / -358.39
Full size, 1.6         shift, g. 2  -615.98 / -632.82    -430.41 / -432.37
Compact, 1.6           func, g. 1   -377.96 / -563.19    -181.03 / -302.22
Compact, 1.6           shift, g. 1  -539.46 / -684.69    -344.03 / -425.21
256 x 32, 1.7          func, g. 1   -349.51 / -452.06    -182.09 / -246.90
256 x 32, 1.7          func, g. 2   -423.49 / -526.04    -256.07 / -320.88
256 x 32, 1.7          shift, g. 1  -510.89 / -573.43    -346.04 / -370.86
256 x 32, 1.7          shift, g. 2  -584.87 / -647.41    -420.02 / -444.84
=====================  ===========  ===================  ===================

In each run ``rst_n`` reached about 540 endpoints, through the port hold
pair to both outputs and through the internal reset pair to the reset
tree; most missed their bound. The path to the synchronizer's set pins
that sign-off does time kept +24.47 ps (full size, grade 2, SS). The
failing case of the check (``make reset-paths-bad``, a small netlist of
the old port hold pair and output gate under the project's constraints)
fails every run on both outputs, and with the arcs left off the timer
finds no path from ``rst_n`` to ``s_axis_tready`` there.

After the mend ``rst_n`` reaches only the D input of the synchronizer's
first flop, and every run on the new layouts passes (run 40).

3 Trial layouts
===============

The three outlines were laid out from the new RTL at commit bedc9ce and
timed by sign-off's slack and electrical checks, then signed off whole.
The figures, on sign-off's extraction, are listed below against
release 1.7.

==========================  ================  ==============  ==============
Figure                      Full size, g. 2   Compact, g. 1   256 x 32, g. 2
==========================  ================  ==============  ==============
Setup, SS, 1.7              +15.8 ps          +18.1 ps        +18.4 ps
Setup, SS, trial            +10.7 ps          +25.4 ps        +13.5 ps
Hold, FF, 1.7               +7.4 ps           +9.0 ps         +8.4 ps
Hold, FF, trial             +9.5 ps           +7.3 ps         +9.8 ps
==========================  ================  ==============  ==============

The full size's sign-off at grade 1 failed three checks. The crossing
entry of shift mode for ``rst_n`` matched nothing, since the
synchronizer's flops now shift like every other chain flop, and it was
removed. The committed views were 1.7's, and the recorded count of
excepted endpoints was 16 against 4 now, since the bound on ``rst_n``
ends at one D pin where it ended at the old flops' set pins; both are
settled by the release run. Its 14 faults were each caught. The compact
and the derivative failed only the views.

4 Stall bound
=============

The interface's bound on the first beat of the fourth solve after a
stall was measured again with a scratch bench outside the repository on
the release's RTL, with sets from ``model/gen_cases.py`` that drain twice
in every solve (``exponent_round_up``) and with realistic sets. The case
of the defect (``m_axis_tready`` low from reset, one set, 1,500 cycles
after its last loopback beat) gave 968, 651 and 523 cycles at ``LANES``
of 3, 4 and 5, with results equal to the model's. Stalls begun at every
29th edge from reset, with three sets in the stream, with and without
gaps from the source, needed at most the stalls below for 300 cycles.

==========================================  =========  =========  =========
Stall for 300 cycles                        LANES = 3  LANES = 4  LANES = 5
==========================================  =========  =========  =========
Sets that drain twice, worst measured       2,355      2,038      1,911
Realistic sets, worst measured              2,171      1,854      1,727
Bound of the specification, section 5.4     2,370      2,053      1,925
==========================================  =========  =========  =========

The parts of the bound (correlator take-over 2 cycles, correlation 296,
first pass 395, 315 and 283, later passes 559, 480 and 448) were
measured on the same bench. The scratch bench is not part of the
repository, so these figures are not rerun by any target.
