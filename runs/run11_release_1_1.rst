.. ----------------------------------------------------------------------
.. run11_release_1_1.rst    Release 1.1: the mask ECO on the 1.0 layout
.. ----------------------------------------------------------------------

=========================================
Run 11: release 1.1, ECO on the 1.0 layout
=========================================

1 Base
======

The 1.0 layout was rebuilt from the frozen RTL and scripts in a fresh clone
with an empty build folder. Its final DEF and netlist matched the digests
of release 1.0 (``eco/base_1_0.sha256``), which two earlier clean builds at
the 1.0 commit and at 2662a5e had both given::

    6_final.def: OK
    6_final.v: OK

``make base-check-bad`` moves one cell of the base by a site and sees the
check fail on the DEF alone.

2 Patch
=======

The patched RTL was synthesized again with the 1.0 script (49,073 cells,
against 49,638 for 1.0). ``eco/cones.py`` compared the new netlist with the
base and wrote the plan::

    registers added    4
      u_ingest.ctrl_irq_error_mask[0..3]$_DFFE_PP_
    registers changed  1
      u_status.irq_q$_DFF_P_
    cone cells added   142
    cone inputs        93
    base cells removed 11

The 93 cone inputs are base registers of the ingest, the output unit and
the status unit, the reset synchronizer, the new registers themselves and
the buffer behind ``sts_irq_clear``. The 11 removed cells are the old cone
of ``irq_q`` (7 gates, 3 repair buffers and 1 hold buffer), which nothing
else loads once the new cone drives its D pin.

3 Placement and repair
======================

Each new cell started at the mean place of the cells that it connects to
and was legalized with every other cell locked. At the placement estimate
the copied cone of ``irq_q`` missed setup by 32 ps, on the port path::

    sts_irq_clear (in)        450.0  input external delay
    input116/Y  BUFx4          39.8
    eco11_28/Y  INVx1          48.8  fanout 5, slew 90 ps
    eco11_106/Y AO221x1        52.0
    eco11_137/Y OA332x1        53.4
    eco11_140/Y OAI21x1        25.7
    eco11_141/Y AO332x1        78.4
    u_status.irq_q/D                 slack -32.1 ps

Synthesis had folded the mask into the gate that also sees the clear, so
the cone is one gate deeper than the 1.0 netlist's after its repair.
Repair on the new cells alone (every other cell and net held) sized 13 of
them, rebuilt two cones into two new gates and removed four, and left
+20.8 ps on that path at the estimate. The 19 changes are listed in the
run's log (``ECO: repaired``). Hold repair found no end of the patch under
the flow's 10 ps.

4 Scan, clock and routing
=========================

Each mask register took the leaf ``clknet_leaf_104_clk`` of the nearest
register without a clock gate, and joined its own chain beside the
nearest member::

    mask[0] on chain 2 between u_neq.stage_w0[48] and u_neq.stage_w1[74]
    mask[1] on chain 3 between u_neq.stage_w0[85] and u_neq.stage_w1[92]
    mask[2] on chain 4 between u_solver.pivot_d[1] and u_solver.l_row[2][29]
    mask[3] on chain 1 between u_neq...scaled_row[0] and u_neq...scaled_row[13]

The ECO took the wires off the 255 nets whose pins changed and routed them
again incrementally, with no violation left after five iterations of the
detailed router. The extracted patch had no hold end under 10 ps, so the
hold round inserted no buffer. Sign-off counts 288 rerouted nets, the 255
and the neighbours that the router moved for them.

5 A failure on the way
======================

The first sign-off of the ECO layout failed on parasitics and hold::

    FAIL  parasitics   17 of 59213 loaded nets have no or partial parasitics
    fail hold/func/FF: -0.000278 ns, u_ingest.ctrl_irq_error_mask[2]/QN
                       to u_solver.l_row[2][29]/SI

The 17 nets were all those of the four new registers and the clock leaf.
The registers had been created with plain brackets in their names, where
the database escapes them, so the names in the extracted parasitics did not
match the netlist, and the link from ``mask[2]`` was timed without its
wire. With the escaped names every net was extracted, and hold at FF came
back to +9.1 ps on the 1.0 endpoints. The hold round on the extracted
patch was added at the same time, so that a short new scan link is caught
by the ECO itself.

6 Results
=========

The figures of the two releases are given below, each from its own clean
``make signoff``.

===================================  ===============  ===============
Figure                               1.0 (run 9)      1.1 (this run)
===================================  ===============  ===============
Setup slack, SS                      +28.6 ps         +28.6 ps
Hold slack, FF                       +9.1 ps          +9.1 ps
Hold slack, SS                       +27.1 ps         +27.0 ps
Wire length                          452,807 um       454,987 um
Placed logic cells                   55,918           56,051
Power, workload at SS                58.16 mW         58.18 mW
Static IR drop, worse rail           1.53%            1.53%
Cells added, removed, moved          --               144, 11, 0
Nets rerouted                        --               288
===================================  ===============  ===============

A clean ``make signoff`` at commit fcca0bb, with the ECO as released and
the 1.0 bench, ended as follows, and every own check of the target passed
on the ECO layout (floorplan with chains of 1,458 x 5 and 1,457 x 3, scan
shift, chain description, 9 reset runs, equivalence, abstract, 4 models,
clock tree)::

    PASS  equiv        6 of 6 items passed, 288 s
    PASS  frozen       6 of 6 items passed, 314 s
    PASS  rtl          7 of 7 items passed, 977 s
    PASS  faults       11 of 11 items passed, 935 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ccal: 32 passed; not applicable: antenna, levels

The release was then built again from a fresh clone at 17d44b9, with the
1.1 bench, by ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS (31
passed; record not compared, since it wrote the figures), 12 of 12 fault
entries caught, and every own check passing. The recorded figures were
committed as 60d72c0, and the release run on the same build passed::

    PASS  equiv        6 of 6 items passed, 158 s
    PASS  frozen       6 of 6 items passed, 172 s
    PASS  rtl          7 of 7 items passed, 574 s
    PASS  faults       12 of 12 items passed, 672 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ccal: 32 passed; not applicable: antenna, levels

The bench's 12 runs passed, with 99.2% of lines and 97.1% of branches
covered and 29 of 30 and 18 of 20 mutants caught; rtl rests 556 of 35,649
compare points on random simulation. ``.ci/run`` passed at 60d72c0 in a
fresh clone with an empty HOME in 5 min 23 s. The run's report gives the
preservation figures cells_added 144,
cells_removed 11, cells_resized 0, cells_moved 0 and nets_rerouted 288.
The wire length grew by 2,180 um (0.48%), and setup and hold did not move.

7 Not checked
=============

The ECO's placement estimate of setup was within a few ps of sign-off on
this patch, but it missed a hold end by over 10 ps while the names were
wrong, which the hold round on the extracted layout now guards. The
flow's whole-die DRC of the 1.1 GDS is in run 10, section 6: every
section ended, and the only changed counts are four more markers of the
kit's scan flop on each of two rules and 42 more of the M4 and M5 tip and
parallel-run rules on the rerouted wires.
