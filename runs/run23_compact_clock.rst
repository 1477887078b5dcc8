.. ----------------------------------------------------------------------
.. run23_compact_clock.rst    Release 1.5 trials: the compact clock tree
.. ----------------------------------------------------------------------

===============================================
Run 23: release 1.5 trials, the compact's tree
===============================================

1 Trials
========

Every trial is the ``south`` arrangement of run 22, built again from the
placed database through the routed layout. The figures are ``make
clock-tree`` at SS on the flow's extraction: the register mean insertion
(bound 170.5 ps) and the spread of the registers' late arrivals (bound
29.6 ps). On the full size of 1.4 the flow's extraction gave 169.2 and
28.7 ps where sign-off's gave 170.5 and 29.6 ps, so a compact figure needs
1 to 2 ps of room under its bound.

====  ==================================================  ==========  ==========
Run   Change                                              Mean, ps    Spread, ps
====  ==================================================  ==========  ==========
a     Tree builder's tree (run 22)                        162.9       33.3
b     Gates of every family side by side                  169.1       31.8
c     b, each group on one leaf buffer                    172.7       49.0
d     c with the tree builder's skew bound at 24 ps,      172.7       49.0
      not 30
e     Groups of up to four only, leaves more than 12 ps   182.9       33.7
      early to LVT, west pins 1 um lower
f     e without the early leaves                          183.0       42.7
g     Clustering 24 sinks within 40 um (as e)             171.9       40.5
h     Clustering 32 within 40 um                          176.7       26.0
i     Clustering 24 within 60 um                          168.1       32.1
j     Clustering 16 within 30 um                          169.1       33.7
k     j, leaves balanced by threshold and drive, 10 ps    169.8       29.2
l     j, gates, buffers below them and leaves balanced,   166.7       24.0
      10 ps early and 5 ps late, thresholds again on
      the routed layout
m     l with margins of 8 and 4 ps                        166.7       23.8
====  ==================================================  ==========  ==========

2 Diagnosis
===========

The tree builder's bound on skew changed nothing (d), and its trees
differed run to run with the clustering and with small changes elsewhere:
the root moved between (93, 78) and (106, 101) um, and the gates stood at
three levels, so whole gate subtrees came about 15 ps early or late. In
run e the latest registers sat under a gate four levels down whose own
delay was 37 ps, and the earliest under a gate at level three. Leaves
alone could not make that up (k): the earliest leaves had gone to the
smallest LVT buffer and the latest to the largest SLVT one, and the
balance on the placement's estimate lost 8 ps of its effect once routed.

Putting a lane's thirteen product and accumulator gates on one leaf
buffer (c) made that leaf 25 ps late and the products-to-accumulator
family's skew -60 ps, so only groups of up to four gates share a leaf.

3 Fix
=====

``flow/tree_balance.tcl`` (specification, 15.4) steps the gates, the
buffers below them and the leaves toward the registers' mean after the
tree, by threshold and drive, and again on the routed layout by threshold
alone, with a smaller late margin that also brings the mean down (l). The
clustering of j is kept, since its tree had the gates at the fewest
levels. The margins of 8 and 4 ps (m) gave the same figures and are not
used. The release's figures on sign-off's extraction are in run 24.

The Vt recovery stopped on one trial: the swaps cost 0.3 ps on a path
whose cells the rounds had all given back, through the load of swapped
cells on its nets and the slew from swapped drivers of its cells' side
inputs, which the timer carries to a cell's output. The recovery now gives
those back too when the worst setup ends under its figure before the
stage (16.88 ps before, 16.84 ps after on that trial).

The same trials' sign-off run (l with the first strap rule) failed the
drop on VSS at 2.97 % under an SRAM clock buffer beside ``u_cap1``: it
stood under an M9 strap that overhangs the end of its row piece, which has
no stack to the rail there. Tree buffers now move only to a strap wholly
over their row piece. The full size rebuilt to the 1.4 digests with every
change of this run.
