.. ----------------------------------------------------------------------
.. run13_power_trials.rst    Release 1.2 trials: clock gating, Vt recovery
.. ----------------------------------------------------------------------

=================================================
Run 13: release 1.2 trials, gating and Vt recovery
=================================================

1 Trials
========

Each trial was a full build from synthesis to GDS (about ten minutes on 8
threads) followed by sign-off's power and slack checks, because the
workload power needs the routed layout's extraction and activity; the
levers were therefore judged on routed trials rather than at placement.
Logic power is sign-off's ``power_mw - macro_power_mw``; the macro part is
37.634 mW in every trial.

=====  ===============================================  ========  ========  =======  ===========
Trial  RTL                                              Logic mW  Setup SS  Hold FF  Insertion
                                                                                     SS / FF ps
=====  ===============================================  ========  ========  =======  ===========
1.1    release 1.1 (run 11)                             20.548    +28.6     +9.1     167.1 / 110.2
1      lanes, reciprocal, normal-equation unit and      17.312    +15.6     +8.0     187.7 / --
       correlator gated; Vt recovery
2      trial 1 and the solver gated by row and stage    15.855    +15.5     +6.6     --
3      trial 2 with the solver rows as registers of     15.921    +17.7     +9.7     166.2 / 107.9
       their own
=====  ===============================================  ========  ========  =======  ===========

Trial 1 already met the goal of 17.4 mW. Its gating saved more than the
clock power of the gated registers: the lanes' read registers no longer
follow the solver slot, the hold multiplexers of the enabled registers
went, and the ungated registers fell from 3,400 to 862, so the clock
trunk fell from 2.15 to 0.93 mW. Its register mean insertion delay at SS
was 187.7 ps, 20.6 ps over 1.1's, and ``make clock-tree`` failed on the
window::

    FAIL  register mean insertion 187.7 ps outside 167.1 +- 10.0 ps

Trial 3, with more registers behind gates, came out at 166.2 ps. The
cause of trial 1's longer tree was not isolated: its clock-tree step gave
a latency of 195 to 216 ps against 186 to 209 ps in trial 3 and 185 to 204
ps in 1.1. The window therefore stays a check of every build.

Trial 2 failed sign-off's ``rtl`` check, which had no answer::

    error run: ... read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The solver's row arrays and queue entries were each written from several
gated clocks, and the RTL reader took each array as one memory with a
write port per clock, which it cannot map to flops. In trial 3 each row and
entry is a register of its own in a generate block, read through a bus;
the check then passed (556 of 35,649 compare points rest on random
simulation, as in 1.1).

2 Levers
========

============================================  ===========  ===========================
Lever                                         Expected     Measured
============================================  ===========  ===========================
Lanes and reciprocal gated (18 gates)         0.9 mW       3.24 mW together with the
Normal-equation unit and correlator gated     0.77 mW      next row and Vt recovery
(7 gates)                                                  (1.1 to trial 1)
Solver by row and stage (46 gates)            1.5 mW       1.39 mW (trial 1 to 3)
Vt recovery after routing                     0.2 mW       0.163 mW (trial 3, before and
                                                           after the stage)
Clock tree: gates at their subtree roots      --           the tree builder already
                                                           feeds each gate from the
                                                           trunk; no setting changed
Repair buffers by better placement            0.3 mW       not tried; 1.444 to 1.362 mW
                                                           without it
============================================  ===========  ===========================

The Vt recovery of trial 3 was measured by sign-off's power on the routed
layout before the stage (``5_4_eco``) and after it: 53.717 and 53.554 mW.
It swapped 1,487 of 2,353 candidates, and the rounds gave the rest back::

    Before: setup 11.3 ps, hold 10.0 ps, slew and capacitance 0
    Candidates: 2353 SLVT cells with 40.0 ps or more; 0 without a twin of the same shape
    After: 1487 cells LVT, setup 10.0 ps, hold 10.0 ps, slew and capacitance 0

SLVT logic cells fell from 5,274 to 3,787 (7.1 % of 53,431), and their
leakage from 0.491 to 0.432 mW. On the 1.0 layout the same stage first
left hold at +5.3 ps, because it had swapped clock-tree buffers whose
outputs also carried a data slack; the stage now knows the tree's cells by
their nets and leaves them alone.

3 Critical path families (DR-39)
================================

``make path-families`` gives the worst path of each family with the
launch and capture clock arrival at its registers, derates included, so
that about 18 ps of each skew is the 5 % OCV on the insertion delay. The
table below gives setup slack and skew (capture less launch) at SS, and
hold slack and skew at FF, in ps. Trial 2 was not measured, since trial 3
replaced its RTL.

============================  ==============  ==============  ==============
Family                        1.1             Trial 1         Trial 3
============================  ==============  ==============  ==============
Lane operand to multiplier    +28.1 / -37.2   +15.4 / -42.5   +17.7 / -33.8
Lane products to accumulator  +63.8 / -31.9   +25.1 / -25.2   +21.7 / -30.1
Reciprocal multiplier to      +37.4 / -28.5   +27.8 / -31.5   +19.6 / -35.4
partial products
Correlator stage 1 to 2       +61.4 / -25.8   +32.2 / -34.2   +34.8 / -32.1
Correlator stage 2 to 3       +55.0 / -26.9   +16.1 / -33.3   +21.6 / -33.1
Hold, lane operand            +29.7 / +20.3   +21.3 / +21.3   +19.6 / +19.7
Hold, lane products           +11.8 / +16.0   +13.4 / +19.0   +10.6 / +20.2
Hold, reciprocal              +10.1 / +18.4   +10.5 / +22.4   +10.4 / +17.1
Hold, correlator 1 to 2       +13.6 / +14.7   +11.6 / +18.3   +10.9 / +19.2
============================  ==============  ==============  ==============

Gating launch and capture together kept each family's skew within 7 ps of
1.1's, but did not remove it: the launch and capture registers of a family
sit behind different gates whose subtrees differ by up to about 15 ps. The
setup slack of the families fell by 10 to 42 ps. Most of that was given
away on purpose, since the Vt recovery swaps every cell with 40 ps to spare
and stops only at 10 ps; the block's worst setup slack at sign-off is +17.7
ps against +28.6 in 1.1. Hold at FF holds the 10 ps margin on these
families.

4 Gates
=======

``make gating-sim`` runs the bench's workload with a monitor bound into
every gate. All 152 gates close at least once; the open shares are in the
specification, section 12.2. Mutant 5 of sign-off's draw holds the
correlator's first-stage gate open and passes the bench, which checks the
ports only; the monitor fails it (``make gating-sim-bad``)::

    gate ccal_tb.dut.u_correlator.u_cg_s1.u_gate_monitor: FAIL never closed in 57319 edges

5 Not done
==========

A separate lever on the repair buffers (better placement of the critical
cones) was not tried, since trial 3 met the goal with 1.48 mW to spare.
The recovery stage swaps Vt only and downsizes no cell, because a
smaller cell has other pin shapes and would need its nets routed again;
the Vt swap alone saved 0.163 mW. Clock buffer sizes, levels and Vt were
left as in 1.1. The families' skew
was not reduced below 1.1's.
