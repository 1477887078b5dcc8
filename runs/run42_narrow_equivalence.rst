.. ----------------------------------------------------------------------
.. run42_narrow_equivalence.rst    The derivative's own equivalence check
.. ----------------------------------------------------------------------

==================================================
Run 42: the derivative's own equivalence check
==================================================

1 Failure
=========

On the 1.8 layout of the 256 x 32 derivative, ``make OUTLINE=narrow
equiv-final`` ended undecided, so sign-off's fault ``final_gate_changed``
of ``signoff/ccal_narrow.toml`` failed without its fault and the
configuration ended in SIGNOFF FAIL (run 40). The layout was rebuilt at
fb0b734 from an empty build folder on 4 threads, and its final DEF and
netlist matched ``eco/narrow_1_8.sha256``. The check, one job of the
final netlist against the RTL on 8 threads, reported after 107 s::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
    name the reset, if there is one
    equivalence: FAIL (undecided, exit 2: no proof and no difference)

The same job on 15 threads ended the same way after 59 s. The full size's
final netlist of the same commit was proved in 25 s.

2 Diagnosis
===========

The job was run on the derivative's netlist at several stages of the
flow, each written from the stage's database, with a budget of 900 s
where none is named. The results are listed below.

==============================================  ==================================
Netlist against the RTL                         Verdict
==============================================  ==================================
Synthesized (``1_synth``)                       proved, 5 s
Placed, final                                   undecided, 107 s
Floorplan, scan flops not yet stitched          undecided, budget spent at 737 s
(``SI`` tied low, ``SE`` on ``scan_en``)
First global placement, stitched, ``SI`` tied   undecided, budget spent at 742 s
low
Synthesized, every flop replaced by the scan    undecided, budget spent at 690 s
flop of its drive (``SI`` low)
Synthesized, the three reset synchronizer       proved, 5 s
flops alone replaced
Synthesized, all but those three replaced       undecided, budget spent at 683 s
==============================================  ==================================

The checker therefore loses the relation between the registers as soon as
the scan flops stand in for the plain flops, and the reset synchronizer
of 1.8 is not the cause. Why it keeps the relation on the full size's and
the compact's scan-inserted netlists and not on the derivative's was not
found. Three other jobs were tried on the final netlist and not kept.
With synthesis's inner stages (written by a separate run) given as hints,
the job had no verdict after 30 minutes and was stopped. Register-by-
register pairing (``mode: strict``) stopped on registers without a
partner, the spare flops and the 17 low bits of ``u_neq.magnitude_or``
that synthesis drops, and ``registers: paired`` cannot be combined with
``golden_x: dont_care``. The verdicts are kept in
``tools/logs/equiv_narrow.txt``.

3 Fix
=====

The layout's netlist against the synthesized netlist that the layout
started from was proved in 36 s, with the same job settings, and the
synthesized netlist against the RTL in 5 s. Each job claims that every
power-up of its candidate acts as one of its golden, so the two together
make that claim of the layout's netlist against the RTL. ``make equiv``
and ``equiv-final`` now run both jobs for every outline (commits bdf2159
and ec61646), and the check passes only if both pass. The results are
listed below.

===========================  ==============================  ==============
Netlist                      Both jobs                       Time
===========================  ==============================  ==============
256 x 32, final              pass                            44 s
256 x 32, placed             pass                            --
256 x 32, final with the     fails: the second job finds a   --
fault's changed gate         difference (exit 1)
Full size, final and placed  pass                            --
Compact, final               pass                            --
===========================  ==============================  ==============

4 Sign-off
==========

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone at ec61646
with an empty build folder and exited 0 after 110.8 minutes, alone on the
machine. The three layouts matched their digests (``6_final.def: OK``,
``6_final.v: OK`` three times), and ``--record`` wrote the same figures as
run 40 to ``runs/signoff.csv``. The verdicts are listed below.

=====================================  ========================  ===========================================
Configuration                          Verdict                   Failed or open
=====================================  ========================  ===========================================
``signoff/ccal.toml``                  SIGNOFF PASS, 30 passed   none (faults 14 of 14)
``signoff/ccal_grade2.toml``           SIGNOFF PASS, 28 passed   --
``signoff/ccal_compact.toml``          SIGNOFF PASS, 30 passed   none (faults 11 of 11)
``signoff/ccal_narrow.toml``           SIGNOFF OPEN, 27 passed   open ``power``, ``ir``, ``goals`` (tool
                                                                 rows), faults 11 of 11
``signoff/ccal_narrow_grade2.toml``    SIGNOFF OPEN, 25 passed   open ``power``, ``ir``, ``goals`` (tool rows)
``signoff/ccal_narrow_supply.toml``    power, ir, goals pass     --
``..._supply_grade2.toml``             power, ir, goals pass     --
=====================================  ========================  ===========================================

The derivative's open items are those of ``signoff/pending``; sign-off
1.6d stopped on them as before::

    error run: power.macro_mw: fakeram_256x128 must be a macro of the layout,
    with a power above zero [open: tool: sign-off stops before it measures ...]

The own equivalence check passed on every outline, each job in under a
minute, and every other own check, the model tests, the bench and the
thirteen mutants of the function changes passed.

==================  =================================  ==============================
Outline             Synthesized netlist vs RTL         Final vs synthesized netlist
==================  =================================  ==============================
Full size           proved, 11.7 s                     proved, 40.3 s
Compact             proved, 10.3 s                     proved, 39.0 s
256 x 32            proved, 8.8 s                      proved, 38.6 s
==================  =================================  ==============================

5 Fault runs after the sign-off
===============================

The equivalence check reads the synthesized netlist as well, and
sign-off's copies of the project leave out built files over 1 MB unless a
fault names them (122 files in these runs), so each outline's fault
``final_gate_changed`` names ``build/<outline>/synth/ccal.v`` from
eead13a. ``signoff run ... --only faults`` then ran on the run's build
for the compact (11 of 11, 822 s) and the derivative side by side. In
the derivative's clean run of ``final_gate_changed``, the synthesized
netlist against the RTL, a job that took 8.8 s in section 4, was still
searching after 40 minutes, and the run was stopped::

    eqcheck: the search is at work, 2400 s of 3600

Its inputs were byte-equal to those proved before, and twelve runs in a
row of the same job took 8 to 10 s, and one with the stopped process's
environment 7 s. The cause was not found. The derivative's faults run again passed 11 of 11
in 647 s. From b814ae5 each job of ``make equiv`` has 900 s and is run
once more if it ends undecided; a pass still needs the checker's
accepted certificate. At b814ae5 the derivative's faults passed 11 of 11 again (671 s), the
changed gate found by the second job::

    layout netlist against the synthesized netlist: FAIL (not equivalent, exit 1)
    equivalence: FAIL (not equivalent, exit 1)

The full size's faults passed 14 of 14 at 451186c (653 s) on the same
build.

6 CI
====

``.ci/run`` in a fresh clone with an empty HOME passed at ec61646 in 628 s
and at 8fe297f in 594 s (406 s in run 40), alone on the machine each
time. Its full-size group proves the
placed netlist with both jobs::

    synthesized netlist against the RTL: PASS
    layout netlist against the synthesized netlist: PASS
    equivalence: PASS

7 Not done
==========

The cause inside the checker, and why it keeps the relation on the other
outlines' scan-inserted netlists, were not found. ``signoff run ...
--release`` was not run again, since no layout input changed after
77b6a16. The metal-only flow's ``metal-equiv`` still runs one job against
the patched RTL with its rename map, and was not run.
