.. ----------------------------------------------------------------------
.. run18_grade2_trials.rst    Release 1.4 trials: grade 2 levers
.. ----------------------------------------------------------------------

=================================================
Run 18: release 1.4 trials, the levers of grade 2
=================================================

1 Trials
========

Every trial is a build at grade 2 (739.82 ps) on 8 threads from the
release 1.3 RTL, with the constraints' period as a variable. Trials 0 to 2
are full builds. The clock trials start from the placed database of the
trial before them and run on from the clock tree. A build from synthesis
to GDS took about six minutes. The families' setup slack is
``make path-families`` at SS on the flow's extraction at grade 2, and the
mean insertion is ``make clock-tree`` at SS (window 166.2 +- 10 ps).

=====  ===========================================  =======  =======  =======  =======  =======  =========
Trial  Change                                       Lane     Lane     Recip.   Corr.    Corr.    Insertion
                                                    operand  product           1 to 2   2 to 3   SS, ps
=====  ===========================================  =======  =======  =======  =======  =======  =========
1.3    Release 1.3 layout timed at grade 2          -62.5    -43.4    -52.0    -50.8    -57.7    (172.9)
0      1.3 flow, synthesis and repair at 739.82 ps  +20.0    +20.6    +20.6    +33.7    +77.4    169.8
1a     Root buffer scripted at the sinks' centroid  --       --       --       --       --       --
1      Trial 0, cones repaired to 40 ps after the   +12.9    +21.2    +19.2    +12.3    +35.0    169.4
       tree and in the routed round
1c     Trial 1 with the tree builder's useful skew  +12.9    +21.2    +19.2    +12.3    +35.0    169.4
       (``-useful_skew 20``)
2      Trial 1, cone margin in the global-route     +15.1    +20.7    +11.7    +19.2    +77.3    169.2
       repair too, cones' own setup pass in the
       routed round
1b     Trial 2, root buffer scripted in the top     +14.4    +27.1    +21.6    +42.3    +75.3    190.5
       row under the clk pin
=====  ===========================================  =======  =======  =======  =======  =======  =========

Trial 1a stopped at the clock tree, with -2.8 ps of worst setup slack
against +2.6 ps in trial 0. Trial 1c equalled trial 1 in every figure.

Sign-off ran on trial 0 at both grades. At grade 2 it passed every check
but the record (setup +21.7 ps at SS, hold +8.6 ps at FF, logic power
18.42 mW, drop 1.50 % on VDD and 1.35 % on VSS). At grade 1 on the same
layout it read setup +95.6 ps, hold +8.6 ps and 16.86 mW; its faults and
views failed only because that build wrote no views.

2 Vt and drive
==============

Synthesis and every repair of the flow time the design at grade 2 once
the constraints give that period, so they choose the cells, drives and
thresholds for it. That alone took every family from 43 to 63 ps short on
the 1.3 layout to 20 ps or more over (trial 0). The repairs chose SLVT
freely within the bar, and the Vt recovery then gave back what grade 2 did
not need, keeping 20 ps: on trial 0 it swapped 7,212 cells to LVT with the
flow's worst setup slack 19.9 ps before and 20.0 ps after. This is the
lever that closed grade 2. Its cost is area and power: 47,245 synthesized
cells against 45,550, cell area 8,964 um2 against 8,779, and logic power at
grade 1 16.86 mW against 15.84 mW.

3 Control and status cones (DR-56)
==================================

On trial 0 the cones had 46.7 ps at grade 2 after the recovery, but by
chance: no stage aimed at them. Trial 1 adds the cones' margin to their
paths (``set_path_margin``) during the repair after the tree and repairs
any cone under 40 ps in the routed round. Routing took the cones from
50.4 to 14.3 ps in trial 1, on ``sts_irq_clear`` to ``irq_q``, through a
hold buffer that the global-route repair had put on the input::

    450.0  659.5 v input external delay
     28.3  690.9 v input131/Y (BUFx2_ASAP7_75t_L)
     37.3  728.2 v hold7352/Y (BUFx4_ASAP7_75t_L)
    ...
                              14.3   slack (MET)

The routed round's full repair then brought the cones to 40.0 ps but also
padded 781 hold ends for five that missed, and the worst setup fell from
12.3 to 9.2 ps. Trial 2 keeps the margin through the global-route repair
as well, and the routed round repairs the cones by a setup pass of its
own: the cones came out of routing at 60.7 ps, the round added 5 hold
buffers, and the recovery left the cones at 57.6 ps.

4 Clock
=======

The families' launch arrives 25 to 52 ps after their capture at SS with
the derates (trial 0: operand to multiplier -45.8 ps, products to
accumulator -51.9 ps), part of it the derates on the branches that the
launch and capture do not share. Three clock trials were made, and none was kept.

* Trial 1a placed a BUFx16f root at the centroid of the clock sinks
  before the tree. The tree builder added its own root buffer at the clk
  pin above it, one level more, and the worst setup slack after the tree
  was -2.8 ps against +2.6 ps. It was not carried further.
* Trial 1c asked the tree builder for up to 20 ps of useful skew. Every
  figure of the build equalled trial 1's, so the builder spent none.
* Trial 1b placed the root in the top row under the clk pin, so that no
  buffer would be needed above it. The builder again put its own buffer at
  the pin, moved the scripted root to the centre of the sinks (106.5,
  82.1 um) and put the gates one level deeper (levels 5 and 6, against 3
  to 5 in trial 0). The families moved by -2 to +23 ps, but the register mean
  insertion rose to 190.5 ps at SS, 14 ps outside the window to which the
  chip's tree is balanced.

The trunk therefore stays the tree builder's. Since the trials, the
clock-tree report gives the root buffer's cell and place and the number of
gates at each level, so that every build records the trunk's shape. Trial
0's root is a BUFx16f at (98.0, 92.3 um) with gates at levels 3 (1), 4
(136) and 5 (15).

5 Recovery rounds
=================

In trial 1b the Vt recovery still gave cells back in its eighth and last
round, and it stopped with the worst setup slack 2.2 ps under its level
before the stage. It now runs up to 20 rounds, until a round gives
nothing back; trial 1b then ended in its twelfth round at +14.4 ps.

6 Placement and RTL
===================

Grade 2 closed without the placement lever (the coupler-store reads, the
workspace's operand feedback, the lanes' columns) and without RTL changes,
so neither was tried. The RTL is that of release 1.3.
