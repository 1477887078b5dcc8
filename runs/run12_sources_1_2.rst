.. ----------------------------------------------------------------------
.. run12_sources_1_2.rst    Release 1.1 sources in the tree, power by kind
.. ----------------------------------------------------------------------

=======================================================
Run 12: release 1.1 sources in the tree, power by kind
=======================================================

1 Sources
=========

The 1.1 patch set was applied to the tree: the RTL patch to ``rtl/``, the
bench patch to ``tb/`` and the reset bench change to
``tests/reset/reset_tb.sv``. The patched bench is byte-equal to the locked
bench, and ``signoff lock`` passes (3 of 3 items, 0 of 33 locked files
missing or changed). ``design.json`` names ``rtl/`` and ``tb/ccal_tb.sv``
with the twelve 1.1 runs. The mask-reset fault now patches
``rtl/ccal_ingest.v``, the configuration and the fault scripts name the
results of the normal flow, and the ECO stages, digests and frozen table
left the build (DR-38, DR-43).

Before any power change, sign-off's function checks and the reset
simulation were run on the moved sources. They give the figures of 1.1:

===========================  ===========================  =======================
Check                        Moved sources                Release 1.1 (run 11)
===========================  ===========================  =======================
lock, design                 pass                         pass
bench                        12 runs, 434 cycles a solve  12 runs, 434
coverage, lines / branches   99.21 % / 97.12 %            99.2 % / 97.1 %
mutants, all / control       29 of 30 / 18 of 20          29 of 30 / 18 of 20
survivors                    4, 104, 108                  4, 104, 108
``make reset-sim``           9 runs pass, flag line seen  pass
===========================  ===========================  =======================

The reset simulation printed its flag line::

    reset flag: sts_irq 0 and sts_error 0000 after a clear, 1 and 0001 after 2 beats without sync
    RESET PASS

2 Power by kind
===============

``scripts/power_breakdown.py`` (``make power-breakdown``) reads sign-off's
instance power, its report and the final DEF, traces the clock network
from ``clk``, and sums the power by kind and by unit. On the 1.1 release
run it gives sign-off's figures exactly::

    figure         own mW  sign-off mW  difference
    clock           3.304        3.304      +0.000  ok
    sequential      8.621        8.621      +0.000  ok
    combinational   8.623        8.623      +0.000  ok
    macro          37.634       37.634      +0.000  ok
    total          58.182       58.182      +0.000  ok
    logic          20.548       20.548      +0.000  ok

The macro and total figures hold the 17.000 mW that sign-off adds for the
SRAMs from the specification. The clock group is every cell with an
output on the clock network (698 tree buffers, 6 SRAM clock buffers and 82
gates), which equals the 786 cells of sign-off's own clock group. The
breakdown by kind is in the specification, section 12.1. The 1.1 logic
leakage is 1.103 mW, 0.458 mW of it in 6,121 SLVT cells.

``make power-breakdown-bad`` raises one register by 0.05 mW, cuts one line
of the instance file and drops the clock figure from the report: each
fails by its own line (``FAIL  sequential``, ``FAIL  cut.tsv line 1000: 5
columns, not 6``, ``FAIL  report.json: figure clock_power_mw is missing``).

Not covered: 783 cells (0.19 mW, 0.9 % of the logic) could not be given a
unit by their connections and are reported as unassigned.

3 Register power of 1.1
=======================

The registers clocked at every edge (3,400 flops, 5.15 mW) were mostly the
lanes' product pipeline and read registers (407 a lane), the
normal-equation unit's stage registers (554), the correlator's stages
(394) and the reciprocal (240). The solver's 1,669 gated registers (1.46
mW) sat behind one gate that stayed open for 64.6 % of the workload. These
lines of the report called for the RTL changes of run 13.
