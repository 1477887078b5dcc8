.. ----------------------------------------------------------------------
.. run08_release.rst    Sign-off with the fault entries, release run
.. ----------------------------------------------------------------------

=====================================
Run 8: sign-off and the release run
=====================================

1 Runs
======

``make signoff SIGNOFF_ARGS=--record`` was run in a fresh clone at commit
003f6cc, from an empty build folder: the layout to the GDS and the views,
the sign-off run, and every own check of the target. It took 38 minutes
on up to 8 threads a step, 14 of them for the ten fault entries. The
layout equals that of run 7 (the same netlist, repair and routed-layout
round), so the figures moved only by the recorded rounding. The figures
were written to ``runs/signoff.csv`` and committed at 15afce0, and
``signoff run signoff/ccal.toml --release`` was then run on the same
build at that commit.

2 Verdict
=========

The verdict of the ``make signoff`` run, with the record check written
rather than compared::

    PASS  faults       10 of 10 items passed, 843 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ccal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The own checks that followed in the same target::

    check_floorplan: passed          (placed and final layout)
    SCAN PASS                        (final netlist, 8 chains)
    RESET PASS                       (9 runs, both release orders)
    equivalence: PASS                (final netlist against the RTL)
    LEF PASS                         (abstract, keep-out free below M8)
    MODEL PASS                       (4 models, 325 figures each)
    clock tree                       (SS and FF, every figure read)

The release run, on the same build at 15afce0, took 25 minutes::

    PASS  faults       10 of 10 items passed, 749 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ccal: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each fault entry turned its own check from pass to fail, and said why:

================================  =================================  ========================
Fault                             Check                              Planted in
================================  =================================  ========================
sliced_register_off_site          ``make check-floorplan``           placed DEF
cell_in_keepout                   ``make check-floorplan-final``     final DEF
wire_in_keepout                   ``make check-floorplan-final``     final DEF
pin_on_wrong_edge                 ``make check-floorplan-final``     final DEF
scan_chain_cut                    ``make scan-sim-final``            final netlist
control_register_without_reset    ``make reset-sim``                 RTL (patch)
final_gate_changed                ``make equiv-final``               final netlist
keepout_obstructed_in_abstract    ``make check-lef``                 abstract
timing_model_perturbed            ``make check-models``              slow functional model
clock_net_unextracted             ``make clock-tree``                final parasitics
================================  =================================  ========================

3 Figures
=========

The main figures of the run are listed below, against run 5.

================================  ==============  ==============
Figure                            Run 5           Run 8
================================  ==============  ==============
Setup slack, func SS              +28.6 ps        +28.6 ps
Hold slack, FF (func and shift)   +8.9 ps         +9.1 ps
Hold slack, func SS               --              +27.1 ps
Setup slack, shift SS             +90.2 ps        +90.2 ps
Placed cells                      55,901          55,918
Cell area                         9,198.4 um2     9,199.6 um2
Utilization (spec 7.1)            57.7 %          57.7 %
SLVT, of logic cells              10.9 %          10.9 %
Wire length                       452,798 um      452,807 um
IR drop                           1.53 %          1.53 %
Power, workload at SS             58.2 mW         58.2 mW
Mutants caught, all / control     29/30, 16/20    29/30, 17/20
Fault entries caught              not listed                         10 of 10
================================  ==============  ==============

The clock tree report of the final layout, late arrivals on sign-off's
extraction without derates::

    Clock tree of ccal at SS
    all        late    11667    153.19    167.12    180.63     27.45
    Clock tree of ccal at FF
    all        late    11667     98.22    110.16    120.82     22.60
    buffers       704      0      0    704     (SLVT, LVT, RVT, total)
    gates           0     82      0     82

4 Unchecked
===========

The deck ran on 66 of the die's 330 windows; the whole die was run with
the flow's deck apart from sign-off (run 6). The SRAMs are black boxes
with typical views, so power and IR drop are estimates. The shift-mode
reset crossing is listed with its reason and not searched by sign-off.
Of the rtl check's compare points, 556 rest on 20,000 random cycles
rather than a proof.
