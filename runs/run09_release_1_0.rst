.. ----------------------------------------------------------------------
.. run09_release_1_0.rst    Release 1.0: sign-off and release run
.. ----------------------------------------------------------------------

==============================
Run 9: release 1.0 of ccal
==============================

1 Runs
======

``make signoff`` was run in a fresh clone at commit a3945e0, from an empty
build folder, and took 29 minutes: the layout to the GDS and the views,
the sign-off run with its eleven fault entries, and every own check of the
target. ``signoff run signoff/ccal.toml --release`` then ran on the same
build at the same commit, and ``.ci/run`` passed in a third clone with an
empty environment and HOME. Against run 8 this commit adds the committed
views under ``views/`` with their ``[[rebuilt]]`` entries, the chain
description and its check and fault, and the pin table; the layout is
that of run 8, and every figure equals run 8's.

2 Verdict
=========

The sign-off run inside ``make signoff``::

    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  faults       11 of 11 items passed, 691 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ccal: 31 passed; not applicable: frozen, antenna, levels

The own checks that followed in the same target::

    check_floorplan: passed                  (placed and final layout)
    SCAN PASS                                (final netlist, 8 chains)
    chains agree: 8 lengths and parities     (chain description)
    RESET PASS                               (9 runs, both release orders)
    equivalence: PASS                        (final netlist against the RTL)
    LEF PASS                                 (abstract, keep-out free below M8)
    MODEL PASS                               (4 models, 325 figures each)
    clock tree                               (SS and FF, every figure read)

The release run on the same build, which took 25 minutes::

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  faults       11 of 11 items passed, 717 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ccal: 31 passed; not applicable: frozen, antenna, levels

``.ci/run`` at the same commit, in a fresh clone with an empty environment,
passed in 7 minutes 50 seconds.

3 Figures
=========

Every figure of the run equals that of run 8 (``runs/run08_release.rst``):
setup +28.6 ps at SS, hold +9.1 ps at FF and +27.1 ps at SS, 55,918 placed
cells, utilization 57.7 %, SLVT 10.9 % of logic cells, IR drop 1.53 %,
58.2 mW, 434 cycles a solve, mutants 29 of 30 and 17 of 20.

4 Unchecked
===========

As in run 8: the deck ran on 66 of the die's 330 windows, the SRAMs are
black boxes with typical views, the shift-mode reset crossing is listed
and not searched, and 556 of the rtl check's compare points rest on random
cycles. The whole-die DRC of the flow's deck is recorded in run 6.
