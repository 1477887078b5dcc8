.. ----------------------------------------------------------------------
.. run00_first_placement.rst    First synthesis and placement of ccal
.. ----------------------------------------------------------------------

=====================================
Run 0: first synthesis and placement
=====================================

1 Synthesis and the lane count
==============================

The full RTL was synthesized at the real clock (813.8 ps at SS, LVT and
SLVT). The netlist is flat, so each gate was counted with the unit of the
registers that it feeds. The counts are listed below.

==============================  ==========  ============
Unit                            Cells       Area (um2)
==============================  ==========  ============
4 lanes                         28,741      4,535
Solver                          8,360       1,192
Normal-equation unit            3,991       623
Correlator                      2,661       448
Output                          2,118       449
Reciprocal                      1,748       237
Ingest                          731         123
Status, reset, port logic       about 530   about 52
Total (6 macros included)       48,887      7,659
==============================  ==========  ============

The lanes are the size parameter. The normal-equation unit needs 337
cycles a solve at LANES = 3 and 258 at LANES = 4 before the solver's 176
lane cycles are added, so LANES = 3 cannot sustain 480 cycles a solve. One
lane synthesizes to about 6,800 cells, so LANES = 5 would give about
55,700 cells. LANES = 4 comes nearest the planned 50,000 instances and
meets the throughput (434 cycles a solve in the bench's workload run), and
is the value of this build. There were 11,659 registers and 82 clock gates.

2 Placement
===========

The first placement missed the clock by 113 ps. The worst paths were the
lanes' multipliers, and timing-driven placement and repair spent their
effort on the scan enable: the flow leaves ``scan_en`` free so that hold
repair covers the shift paths, and its tree of about 11,700 loads then
counted as a setup path in every stage. In the flow's branch of the
functional constraints ``scan_en`` is now a false path for setup, with
the reason beside it; sign-off holds it by case analysis per mode.
Synthesis was also set to aim at 90% of the period. The figures before
and after are given below.

====================================  =========  =========  =========
Figure                                First      Aim 0.9    Both fixes
====================================  =========  =========  =========
WNS at SS (ps), ideal clocks          -113       -90        +35
TNS at SS (ps)                        --         --         0
Hold at FF (ps), before the tree      --         --         -14
Utilization less the keep-out (%)     --         --         55.9
====================================  =========  =========  =========

After the second placement the worst path ran from a lane's operand
register through the single-cycle 18 x 18 multiply into the partial
product register, with 35 ps to spare. The FF hold misses were all on
SRAM inputs, before the clock tree, and were left to the tree stage.
Global placement ended at an overflow of 0.0997, 54,452 instances were
placed, and the 4,272 sliced registers were all still on their sites after
detailed placement. The 8 scan chains held 1,457 or 1,458 flops. The
early sign-off run on this DEF passed every check that it runs.
