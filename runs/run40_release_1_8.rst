.. ----------------------------------------------------------------------
.. run40_release_1_8.rst    Release 1.8: clean build of the three layouts
.. ----------------------------------------------------------------------

==============================================
Run 40: release 1.8 from a clean build folder
==============================================

1 Build
=======

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone at 8db37c3
with an empty build folder and exited 2 after 135.5 minutes (8,128 s). The
whole-die DRC of run 41 and a trial of the project's equivalence check ran
beside it for most of that time, so the figure is longer than the run
alone would take. The package check found nothing missing. The bench copy
was written once, and the three outlines were laid out side by side on 4
threads each in about six minutes; each final DEF and netlist matched its
digests::

    6_final.def: OK
    6_final.v: OK

(three times: ``eco/full_1_8.sha256``, ``eco/compact_1_8.sha256``,
``eco/narrow_1_8.sha256``). The digests were written by ``make
release-digests`` from builds at fcdfad0 (full size, derivative) and
0a83d34 (compact), whose layout inputs equal 8db37c3's.

2 Sign-off
==========

The seven configurations ran two at a time on 7 threads each. Their
verdicts are listed below.

=====================================  ========================  ===========================================
Configuration                          Verdict                   Failed or open
=====================================  ========================  ===========================================
``signoff/ccal.toml``                  SIGNOFF FAIL, 29 passed   ``faults`` 13 of 14 (see below)
``signoff/ccal_grade2.toml``           SIGNOFF PASS, 28 passed   --
``signoff/ccal_compact.toml``          SIGNOFF PASS, 30 passed   --
``signoff/ccal_narrow.toml``           SIGNOFF FAIL, 26 passed   ``faults`` 10 of 11; open ``power``,
                                                                 ``ir``, ``goals`` (tool rows)
``signoff/ccal_narrow_grade2.toml``    SIGNOFF OPEN, 25 passed   open ``power``, ``ir``, ``goals`` (tool rows)
``signoff/ccal_narrow_supply.toml``    power, ir, goals pass     --
``..._supply_grade2.toml``             power, ir, goals pass     --
=====================================  ========================  ===========================================

The full size's grade 1 fault on ``irq_clear_only``'s reset failed
without its fault::

    error clear_only_register_without_reset: the command fails without the fault:
    make: *** [.../scripts/bench.mk:73: bench] Error 2
    grep: .../build/ccal/bench/workload.log: No such file or directory

``make bench BENCH_RUNS=reset_solve`` passed its one run and then looked
for the workload run's solve pace in a log that a clean build does not
hold. In the trial of run 39 the log was left from an earlier ``make
bench``, so the fault passed there. Commit 77b6a16 checks the pace only
where the runs include the workload run; on a clean clone the command then
passes, and with the fault's patch it fails with ``BENCH FAIL``.
``signoff/ccal.toml`` was run again at 77b6a16 on the same build
(``--record --out build/signoff/ccal_rerun``), which no layout input
differs in, and ended in SIGNOFF PASS (30 passed, faults 14 of 14; its
``--record`` wrote the configuration's rows again).

The derivative's fault on a changed gate failed without its fault as
well, since the project's equivalence check gives no answer on the
derivative's final netlist (section 3). Its tool rows stop as in 1.7 with
sign-off 1.6d (``power.macro_mw: fakeram_256x128 must be a macro of the
layout``), and the stand-ins pass with drops of 1.24 and 1.36 % and logic
power of 17.30 and 18.90 mW. The mutant run caught 29 of 30 and 17 of 20
on every configuration that ran it, with survivors 4, 96, 104 and 108.
``--record`` wrote the release's figures to ``runs/signoff.csv``, which is
committed with this record.

3 Own checks
============

Every own check of the three outlines passed but one, listed below with
the figures that the README and the specification, section 18.6, take.

============================  ==============================  ==================  ===============================
Check                         Full size                       Compact             256 x 32
============================  ==============================  ==================  ===============================
Floorplan, placed and final   pass; 56.0 / 57.1 %, SLVT       pass; 67.5 /        pass; 56.2 / 57.3 %, SLVT
                              15.8 %, 24.2 um                 69.1 %, 10.0 %,     15.3 %, 23.8 um
                                                              22.3 um
Scan shift, chains            pass, 1,469 x 2, 1,468 x 6      pass, same          pass, same
Reset simulation              10 runs pass                    --                  10 runs pass
Reset paths                   8 runs pass                     4 runs pass         8 runs pass
Equivalence, final netlist    pass                            pass                no answer (exit 2), fails
Abstract, models              pass                            pass                pass, byte-equal abstract
Clock tree, SS / FF           173.06 / 112.31 ps              170.05 / 111.65 ps  171.29 / 112.12 ps
Cones                         124.9 / 50.9 ps                 70.3 ps             122.6 / 48.7 ps
Drop bound, SRAMs +10 %       1.807 / 1.793 %                 1.569 / 1.404 %     1.495 / 1.215 %
Gating                        152 of 152                      --                  152 of 152
Bench on the final netlist    11 of 11                        11 of 11            11 of 11
============================  ==============================  ==================  ===============================

The derivative's equivalence check reported::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
    name the reset, if there is one
    equivalence: FAIL (undecided, exit 2: no proof and no difference)

It had passed on the 1.7 layout. A scratch change of the check's job that
named ``rst_n`` as a reset held for 8 edges ran until its budget was spent
(2,864 s) with the same verdict, and was not kept. Sign-off's ``equiv`` and
``rtl`` checks pass on the same netlist, and every bench run passes on it.
The cause was not found.

Once on the full size's RTL, the model's tests, every bench run and the
thirteen mutants of ``make mutants-change`` passed (the mutant of the
reset synchronizer fails the reset simulation with "releases not at the
edges").

4 Release bars
==============

``signoff run ... --release`` ran at 77b6a16 on the same build, each with
its own ``--out``, three side by side on 5 threads each, and passed:
``signoff/ccal.toml`` SIGNOFF PASS with 31 passed, ``ccal_grade2.toml``
with 29 and ``ccal_compact.toml`` with 31, the record compared with the
figures that run 40 wrote. The derivative's configurations were not run
with ``--release``, since their tool rows stand open.

5 CI
====

``.ci/run`` at 773dce7 in a fresh clone with an empty HOME failed in the
outlines group after 65 s::

    ERROR placement    0 of 1 items passed, 0 s
            error run: design: there is no file build/ccal_compact/design.json

The compact's early sign-off names the design file that ``make
design-files`` writes, and its group did not write it; the full size's
group passed only because the function group had written the full size's
files first. Commit 19372ba writes them in both groups before the early
runs, and ``.ci/run`` at 19372ba in a fresh clone with an empty HOME passed
in 6.8 minutes (406 s) alone on the machine: full 3.3, outlines 6.8 and
function 5.1 minutes.
