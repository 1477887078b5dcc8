.. ----------------------------------------------------------------------
.. run37_release_1_7.rst    Release 1.7: clean build of every block
.. ----------------------------------------------------------------------

=============================================
Run 37: release 1.7 from a clean build folder
=============================================

``make signoff SIGNOFF_ARGS=--record`` ran three times, each in a fresh
clone with an empty build folder; the third is the release run.

==========  ========  ==========  =============================================
Attempt     Commit    Machine     Outcome
==========  ========  ==========  =============================================
a           ba64ec0   first       exit 0 in 115.9 minutes (6,952 s); the
                                  compact's ``--release`` run was cut off when
                                  the machine was shut down
b           a10c5ca   second      exit 2 in 111.1 minutes (6,667 s): every
                                  layout, digest and sign-off as in a; the
                                  model's tests of the change stopped, since
                                  the machine had no pytest
c           9d13670   second      exit 0 in 114.8 minutes (6,885 s); the
                                  release run
==========  ========  ==========  =============================================

Commits a10c5ca and 9d13670 change no input of a layout: a10c5ca adds
documents and run records to ba64ec0, and 9d13670 adds
``scripts/packages.sh``, which ``make signoff`` now runs first with
``--check``.

1 Attempt b: the missing package
================================

The second machine held every tool of the flow but not the distribution's
pytest, which ``.ci/run`` installs and ``make signoff`` did not. After
110 minutes of builds and sign-offs that all passed, the model's tests of
the change stopped::

    cd build/ccal_clear/src && /usr/bin/python3 -m pytest -q tests/test_model.py
    /usr/bin/python3: No module named pytest
    make[1]: *** [eco/metal.mk:114: metal-model] Error 1

Every other own check of that run passed (``-k``), and the same target run
again in that clone after ``make packages`` passed (35 tests). Commit
9d13670 moves ``.ci/run``'s package list into ``scripts/packages.sh``
(``make packages``) and has ``make signoff`` check it before the first
build; on the same machine, before the install, it stopped at once::

    scripts/packages.sh --check
    packages: missing python3-pytest (scripts/packages.sh installs them)
    make: *** [Makefile:415: signoff] Error 1

2 Attempt c: builds and digests
===============================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone at 9d13670
with an empty build folder, checked the packages first (none missing,
after attempt b's install) and exited 0 after 114.8 minutes (6,885 s).
Both 1.5 layouts, rebuilt side by side with the derivative, matched their
digests; both 1.6 changes matched the new digests of their changed
layouts; the derivative matched its own::

    change_full.log:     6_final.def: OK  6_final.v: OK   (release_1_4, then clear_full_1_6)
    change_compact.log:  6_final.def: OK  6_final.v: OK   (compact_1_5, then clear_compact_1_6)
    change_narrow.log:   6_final.def: OK  6_final.v: OK   (narrow_1_7)

The changes took the same spares and wires as in run 30::

    full:    163 entries (21 net, 71 connect, 71 disconnect), 51 nets to route; 55,164 untouched nets byte-equal
    compact: 175 entries (23 net, 76 connect, 76 disconnect), 58 nets to route; 53,673 untouched nets byte-equal
    both:    0 routing violations, 0 wiring faults, 0 antenna violations

Attempts a and b gave the same lines.

3 Sign-off
==========

The seven configurations ran at most two at a time on 7 threads each::

    SIGNOFF PASS ccal_clear: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS ccal_clear_grade2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ccal_compact_clear: 31 passed; not applicable: antenna, levels, record
    SIGNOFF OPEN ccal_narrow (not signed off): 27 passed; open: power, ir, goals; not applicable: frozen, antenna, levels, record
    SIGNOFF OPEN ccal_narrow_grade2 (not signed off): 25 passed; open: power, ir, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PARTIAL ccal_narrow_supply: 3 passed (power, ir, goals)
    SIGNOFF PARTIAL ccal_narrow_supply_grade2: 3 passed (power, ir, goals)

The faults count 13 on the full size, 14 on the compact (with the first
mapping of run 31) and 11 on the derivative. The derivative's open items
are the ``tool:`` rows of ``signoff/pending``, and its stand-ins gave the
figures of run 35 again. The recorded figures equal those of
``runs/signoff.csv`` as committed (the clone had no change after the run).

Every own check then passed: on each 1.6 changed layout the outline's own
checks (register mean insertion 170.64 / 112.26 ps on the full size,
168.09 / 110.01 ps on the compact), the equivalence (proved), the bench of
the change and that of 1.5 on its netlist; the change's model tests (35),
bench, 1.5 bench and nine mutants, each caught; on the derivative the
floorplan checks, scan shift and chains, nine reset runs, gating, the
abstract and its equality to the full size's, the models, the clock tree
(168.67 / 115.23 ps), the cones (142.5 ps at grade 1, 68.5 ps at grade 2),
the power breakdown, the drop estimate, the equivalence of its final
netlist to its RTL (proved), the bench on its RTL and final netlist at 434
cycles a solve and the nine mutants of the change, each caught.

4 Tool rows tried again
=======================

The derivative's ``tool:`` rows were run again with sign-off 1.6d on
attempt b's build (``signoff run signoff/ccal_narrow.toml --only
power,ir,goals``): sign-off still stops on the locked macro power table
before it measures::

    OPEN  power        0 of 1 items passed, 531 s
            error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
    OPEN  ir           0 of 1 items passed, 531 s
            error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero

(The same run's ``goals`` errors on the solve cycles and die area came
from ``--only``, which left out the checks that measure them.) The rows
stay in ``signoff/pending``, and the stand-in configurations stand.

5 Release bars and CI
=====================

``signoff run ... --release`` on attempt c's build, after its recorded
run, each in its own folder, the three side by side on 4 threads each::

    SIGNOFF PASS ccal_clear: 32 passed; not applicable: antenna, levels             (41.5 minutes)
    SIGNOFF PASS ccal_clear_grade2: 30 passed; not applicable: antenna, rebuilt, levels, faults   (31.8 minutes)
    SIGNOFF PASS ccal_compact_clear: 32 passed; not applicable: antenna, levels     (39.9 minutes)

Attempt b's build gave the same three verdicts, and attempt a's the first
two. The derivative's configurations cannot pass ``--release`` while their
tool rows are open, and were not run with it.

``.ci/run`` passed in a fresh clone at 68ab6f8 (commit 9d13670 and run 38)
with an empty HOME in 8.7 minutes (519 s), alone on the machine. Its
package step found nothing missing, since attempt b's install stood::

    packages: none missing
    ==== full passed in 4.3 minutes
    ==== outlines passed in 8.6 minutes
    ==== function passed in 5.6 minutes
    groups: 3 passed, 0 failed
