.. ----------------------------------------------------------------------
.. run05_signoff_pass.rst    Clean rebuild that passes sign-off
.. ----------------------------------------------------------------------

=====================================
Run 5: clean rebuild and SIGNOFF PASS
=====================================

1 Runs
======

The figures of run 4 were recorded by ``make signoff SIGNOFF_ARGS=--record``
(commit d66e0ab). A second clean ``make signoff`` (commit 2ca16fb)
reproduced every recorded figure exactly and
failed only because the pending row for ``record`` had nothing left under
it. With the row removed, a third clean ``make signoff`` (commit 9ff92a3) gave
the verdict below, and every own check of the target passed.

::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ccal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    check_floorplan: passed          (placed and final layout)
    SCAN PASS                        (final netlist, 8 chains)
    RESET PASS                       (idle and with a stream)
    equivalent                       (final netlist against the RTL)

The not-applicable checks are: frozen (no ECO against a frozen start),
antenna (ASAP7 has no antenna rules), rebuilt (no committed view), levels
(the block is flat) and faults (no project fault is listed). The deck
sampled 66 of the die's 330 windows.

2 Memory paths
==============

For design review DR-11 the worst setup path out of each SRAM of the final
layout was read in an OpenROAD session of its own at SS, with the final
SPEF and the functional constraints but without sign-off's derates, so
the slacks are indications only. They are listed below.

==========  ==================================  ==========
SRAM        Worst endpoint                      Slack (ps)
==========  ==================================  ==========
u_cpl0      normal-equation coupler register    375
u_cpl1      normal-equation coupler register    379
u_corr      normal-equation correlation input   448
u_ws        solver read register                462
==========  ==================================  ==========

The coupler reads, which fan out to all four lanes, land in the
normal-equation unit's register at the north end of the coupler channel
with a wide margin, so the orientation of the coupler pair does what
DR-11 asked. The worst path of the block is inside the lanes (operand
register to multiplier, +28.6 ps at sign-off).
