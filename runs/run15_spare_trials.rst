.. ----------------------------------------------------------------------
.. run15_spare_trials.rst    Release 1.3 trials: spares, IR, hold, recovery
.. ----------------------------------------------------------------------

====================================================
Run 15: release 1.3 trials, spare cells and margins
====================================================

1 Trials
========

Each trial was a full build from synthesis to GDS on 8 threads (about ten
minutes), on the RTL with the 40 spare islands. The trials are listed
below. Slacks are sign-off's, setup at SS and hold at FF, where sign-off
ran.

=====  ======================================================  ========  =======  ========  ===========
Trial  Change against the trial before                         Setup SS  Hold FF  IR VSS %  Farthest
                                                                                            register um
=====  ======================================================  ========  =======  ========  ===========
1      Islands in the 40 clearest grid tiles                   --        --       --        39.1
2      Islands chosen for the least squared distance from      pass      pass     2.21      23.5
       clear area, aimed at each tile's clear centroid
2b     Tree buffers moved near an M9 strap of their row        +15.9     +7.9     1.42      23.5
3      Recovery cones and 20 ps kept margin; chains ordered    +14.7     +7.3     1.32      22.8
       within gate subtrees
=====  ======================================================  ========  =======  ========  ===========

Trial 2's slack figures were passed but not kept, since trial 3's run
wrote over its report. Trial 1 put no island into the 12 um channel between the coupler stores
or near the northeast corner, and 319 registers lay more than 25 um from
an island. Trial 2 keeps every tile that is at least a third clear as a
candidate, aims its island at the clear point nearest the centre of its
clear area, and drops candidates one at a time, each time the one whose
loss adds least to the sum of squared distances from the clear area to
the nearest island. Two islands then stand in the channel.

2 Drop at a rail stub
=====================

The full sign-off run of trial 2 failed on the ground rail::

    FAIL  ir           1 of 2 items passed, 852 s
            fail drop/VSS: 2.2111 % (at most 2), 13.9 mV at clkbuf_leaf_2_clk (80.73, 66.96)

The ten worst points all lay on one row piece at y = 66.96 um, from x =
79.0 um to its end at the coupler store's halo (81.27 um). The M9 ground
straps stand 10.8 um apart, and the one at 85.0 um crosses the halo, where
there is no rail, so the piece is fed only from the strap at 74.2 um.
The tree builder had put a BUFx12f trunk buffer at the far end of that
stub. The clock-tree step now moves every tree buffer to within half a
strap pitch of a strap that crosses its own row piece before the repair
after the tree, and detailed placement makes room for it. In trial 2b 47
buffers moved and the drop was 1.42 % on VSS, with the logic power
(15.92 mW) and the register mean insertion (171.7 ps at SS, 112.5 ps at FF)
unchanged in substance.

3 Slack before and after the Vt recovery (DR-44)
=================================================

``make slack-before-recovery`` runs sign-off's slack check on the DEF of
the routed layout before the recovery stage. The figures are listed below
(setup at SS, ps).

=====================  ============  ===========  ===============  ==============
Layout                 Flow before   Flow after   Sign-off before  Sign-off after
=====================  ============  ===========  ===============  ==============
1.2 rebuilt            11.3          10.0         +19.1            +17.7
Trial 1, 10 ps kept    13.3          10.8         +23.8            +15.3
Trial 3, 20 ps kept    11.5          11.5         +14.7            +14.7
=====================  ============  ===========  ===============  ==============

On 1.2 the worst path before the recovery is already the lane operand to
multiplier family (lane 0, ``operand_b[33]`` to ``mul_ri[30]``), so of the
10.9 ps lost since 1.1 (+28.6 ps) about 9 ps went before the recovery, in
the gated tree and the new placement, and 1.4 ps in the recovery. The
family's worst path after the recovery is another path than before: on
1.2 the lanes went from 14.4, 11.3, 16.8 and 19.2 ps to 10.6, 10.3, 10.0
and 12.1 ps in the flow's timing, and 4 to 7 cells of each new worst path
had been swapped to LVT. The recovery spent more on other families: the
products to the accumulators fell from 49.2 to 21.7 ps on 1.2, and the
correlator's first to second stage from 70.8 to 25.6 ps on trial 1.

The skew of the worst family was measured with the shared clock path's
credit on sign-off's extraction before the recovery: -26.2 ps on 1.2
(-12.4 ps nominal, -13.8 ps of derate on the unshared tree, the two gates'
clocks parting at the first trunk level) and -15.6 ps on trial 1 (both
gates on one leaf). One delay buffer on the capture gate's clock input
was tried on trial 1 from the clock tree on: the flow's slack before the
recovery rose from 13.3 to 19.2 ps, the recovery took it back to 10.1 ps,
and 360 hold buffers were added, so it was not kept. The kept margin of
the recovery is the lever that sets the family's final slack: at 15 ps the
stage failed its own check after eight rounds, and at 20 ps the flow's
worst path kept its slack from before the stage (13.5 ps) for 343 fewer
swaps (about 0.02 to 0.04 mW of leakage). Trial 3 keeps 20 ps. Its worst
path before the recovery was 11.5 ps in the flow, under the margin, so the
recovery swapped nothing on it.

4 Recovery cones (DR-50)
========================

The recovery now keeps 40 ps on the control, status and interrupt cones
(specification, 13.4) and prints their worst setup slack. On trial 1 the
cones had 59.9 ps before the stage. Without the rule the recovery left
them at 32.5 ps (``u_ingest.in_data[58]`` to ``u_status.irq_q``), which is
the case of DR-50; with it they kept 54.1 ps (``sts_irq_clear`` to
``irq_q``), for 11 fewer swaps. The stage fails on a pattern that matches
nothing and on a cone left short; both were seen with the rule taken out
and with a misspelt pattern. Trial 3's log reads::

    Cones: 29 registers and 11 ports, setup 45.3 ps before, 45.3 ps after

5 Hold buffers by kind of end (DR-45)
=====================================

``make hold-buffers`` classifies every hold buffer by the end that it
serves and by whether launch and capture hang under the same clock gate.
The counts are listed below.

=====================================  ===========  ==============  ===============
Kind of end                            1.2 release  Trial 1 (place  Gate order
                                                    order)          (trial of the
                                                                    order alone)
=====================================  ===========  ==============  ===============
Scan link, same gate (shift)           50           65              137
Scan link, across gates (shift)        4,217        5,257           234
Functional, same gate                  7            10              16
Functional, across gates               242          225             227
Scan ports (shift)                     23           25              28
Ports and SRAM pins (functional)       815          799             1,078
Ends of more than one kind             136          78              25
All                                    5,490        6,459           1,745
=====================================  ===========  ==============  ===============

On 1.2, 3,959 of the 6,110 scan links across gate subtrees needed a
buffer, against 58 of the 5,543 links within one subtree: in shift every
gate is open, and a link across subtrees sees their skew (9.4 ps on
average for hold) with little shared clock path. Ordering each half stripe
of a chain by gate left 432 links across gates. The chains keep their
stripes, their ends and the reset rule, and they stay 5 x 1,468 and
3 x 1,467 flops.

6 Insertion delay (DR-46)
=========================

The gate order was tried in six forms. The links across gates were 432 in
every form with full grouping, yet the register mean insertion at SS moved
by up to 22 ps, as listed below.

=========================================  ============  ================
Order                                      Hold buffers  Insertion SS / FF
=========================================  ============  ================
Gates by the mean place of their flops     1,251         189.9 / 121.7 (fails)
Gates by their middle flop                 1,529         171.6 / 111.5
Middle flop, chain ends kept (kept)        1,745         167.3 / 109.4
Grouped within 40 um bands                 1,971         172.3 / 112.4
Grouped within 20 um bands                 1,846         168.9 / --
Ungated flops only, 20 um bands            1,370         177.2 / 114.9 (fails)
=========================================  ============  ================

In the failing tree the root buffer sat at the ``clk`` pin with a fanout
of one, and the clock gates came two levels deeper (level 4 to 5 against
2 to 3), while the tree builder's own latency estimate barely changed.
The cause is the tree builder's choice of the root's shape, not the chain
order. Trial 1 of release 1.2 (run 13), 20.6 ps over, had place-ordered
chains. No setting that holds the root's shape was found; ``make
clock-tree`` checks the window on every build.

7 Not run
=========

Trials 1 and 2 ran no full sign-off before their fixes, and the order
variants of section 6 ran no sign-off. Power by kind was not taken on the
trials.
