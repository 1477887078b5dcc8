.. ----------------------------------------------------------------------
.. design_review.rst    Review findings against the ccal plan
.. ----------------------------------------------------------------------

==============================
Organettor-CCAL design review
==============================

1 Scope
=======

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the ports and corners, the clock and power plans, and the design's own
hazards. Each finding below gives the failing case, its severity, the fix that
the specification now carries, and the test or run that covers it. Bench runs
are named by their plusargs (``test=NAME``); their status is in the README.

2 Findings
==========

The findings and their coverage are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-01
     - A gated register never takes the synchronous reset. From a random start
       with the output buffer count at 5 and its gate enable low, the count
       survives the reset and five stale beats leave after release.
     - high
     - The synchronized reset is ORed into every clock-gate enable, and the
       gate's latch cycle is part of the minimum reset length (spec 6.2).
     - Two-state random-start runs of the bench; gate-level runs from random
       starts in sign-off
   * - DR-02
     - Correlations do not fit 18 bits. Four tones of -1 - 1j under a pilot of
       -1 - 1j sum to 262,144, and four aligned tones at half scale already
       reach 131,072 and wrap, which flips r(p).
     - high
     - Correlations are summed and stored at 20 bits and rounded to 18 bits
       at the lane input (spec 4.2, 4.3).
     - ``test=numerics`` (full-scale aligned tones, bit-exact)
   * - DR-03
     - After a reset in the middle of a capture, the next sample beat is taken
       as a header, and sample data can decode as a control or coupler packet.
     - high
     - Headers carry a sync word and the length; after a reset or an error
       the ingest discards through the next tlast and then accepts only a beat
       with the sync word (interface 3.6).
     - ``test=reset_packet`` (sample beats built to look like headers)
   * - DR-04
     - A truncated coupler packet leaves the loading store half old, half new,
       and a whole group of results leaves unflagged.
     - high
     - A coupler store is complete only with tlast exactly at its last beat,
       writes stop at word 255, a set is solved only when complete, and
       control registers commit from shadows at a correct tlast (interface
       3.2, 3.5).
     - ``test=malformed`` (matrix cut short and one beat too long, then a
       correct one)
   * - DR-05
     - A singular G (two equal coupler columns) gives a last pivot that is a
       rounding residue, often small and positive, so it passes a test of zero
       or negative, and a saturated result leaves unflagged.
     - medium
     - Relative pivot test d(j) 2^m < G(j, j), m programmable (spec 4.6).
     - ``test=numerics`` (equal columns, fewer than eight live paths)
   * - DR-06
     - The platform's models of fakeram_256x64 and fakeram_256x128 OR each
       write into the word and drive X while the chip enable is low, and
       fakeram7_128x64 has none, so no run of more than one group passes.
     - high
     - The project's own overwrite models of the three macros; every reader
       registers the read data the cycle after its read (spec 3).
     - ``test=workload`` (16 groups, stores reused), on RTL and netlists
   * - DR-07
     - A largest value of 131,071.5 after the block-exponent shift rounds to
       131,072, so d(0) turns negative and a good solve is flagged.
     - medium
     - The exponent is chosen from the rounded magnitude (spec 4.5).
     - ``test=numerics`` (largest Gram value that rounds up)
   * - DR-08
     - Under long m_axis back-pressure the next drain overwrites a workspace
       half whose results have not left.
     - medium
     - A half is released only after the solver has passed its eight results
       to the output buffer (interface 7).
     - ``test=backpressure`` (m_axis_tready low for over 1,000 cycles)
   * - DR-09
     - Correlating group g + 1 as soon as its captures land overwrites r of
       group g while its last solves still need it.
     - medium
     - The correlator writes subband s of a new group only after the
       normal-equation unit has read subband s of the previous group for the
       last time (spec 5.2).
     - ``test=workload`` (stream never idle, captures early)
   * - DR-10
     - Via stacks "up to M8" reach only the rails under an M8 strap, because
       M8 and the rails are both horizontal, so most rows are unpowered.
     - high
     - Stacks rise from every rail and SRAM supply pin to the vertical M9
       straps, pairs at 10.8 um or less; M8 ties the M9 straps.
     - Supply connectivity check of the CI flow; sign-off grid and ir
   * - DR-11
     - In MY and R0 the coupler read pins sit 50 to 85 um from the lanes, and
       the band above the pair is about 40 um, not half the height.
     - medium
     - u_cpl0 R180 and u_cpl1 MX with the read logic at the north end of the
       channel; the lanes take the whole band; solver, reciprocal, u_ws and
       output sit east of the pair.
     - Placement and sign-off run records in runs/ (coupler reads into the
       lanes' register with about 375 ps to spare)
   * - DR-12
     - The workspace carries about 320 accesses a solve, not 224, and the
       solver's substitutions are limited by its single port.
     - low
     - Budget restated (spec 5.1); the solver makes one workspace access a
       cycle.
     - ``FIGURE solve_cycles`` of ``test=workload``, limit 480
   * - DR-13
     - Packets are matched by arrival order alone. If group 5's loopback is
       dropped, both capture buffers end up holding references and the stream
       stops; if its reference is dropped, its loopback pairs with group 6's
       reference and every later group carries wrong results under valid tags.
     - high
     - Every coupler and capture header carries its group, a set is coupler,
       reference and loopback of one group in that order, and any header that
       breaks the order drops the set in progress, frees its stores and sets
       a flag (interface 3.5).
     - ``test=malformed`` (group 5's reference truncated, its loopback, then
       group 6 solved normally)
   * - DR-14
     - A control packet that changes the pivot threshold after group g's
       captures commits while group g still has solves ahead, so which solves
       see the new value depends on m_axis stalls, and no untimed model can be
       bit-exact.
     - medium
     - A set copies pivot_shift and pilot_seed at its coupler header and
       carries the copy through every unit (interface 3.2).
     - ``test=control``
   * - DR-15
     - With seven live paths and a weak eighth column (entries 1/32 of the
       strongest), G is singular but its last pivot is a rounding residue
       above 2^-m G(j, j) for m = 10, so an arbitrary response leaves
       unflagged.
     - medium
     - A pivot below 8 LSB is also flagged; the floor is derived from the
       rounding error of G18 (spec 4.6).
     - ``test=numerics`` (weak-column singular case)
   * - DR-16
     - The lanes are shared, so the solver's products and the normal-equation
       unit's work add up per solve (about 420 lane cycles at LANES = 4), not
       the larger of the two. Correlating a whole group before its first Gram
       adds about 290 cycles per group on top, which would exceed 480 a solve.
     - medium
     - The correlator reads both captures in parallel and overlaps the
       previous group subband by subband (spec 5.2).
     - ``FIGURE solve_cycles`` of ``test=workload``
   * - DR-17
     - After a reset the ingest discards through the next tlast, so a source
       that starts a packet right after the reset loses it.
     - low
     - The interface requires one beat with tlast after each reset of the
       block (interface 3.6); the rule that fixes DR-03 is kept.
     - ``test=reset_first``
   * - DR-18
     - The block exponent filled the whole 18-bit range, but the forward
       substitution's z is not bounded by b. About 0.6% of well-conditioned
       random solves saturated z and left results wrong by up to 0.5 under a
       saturation flag (group 3, subband 3 of the control case reached
       -131,072 with every pivot above 25,000).
     - medium
     - The exponent keeps one bit of headroom, largest part 65,535
       (spec 4.5).
     - ``test=control`` and ``test=workload`` without saturation flags; model
       test of the exponent step
   * - DR-19
     - At the planned pivot threshold m = 10, singular systems whose leading
       columns are poorly conditioned keep a last pivot far above the
       rounding residue: 73 of 3,000 draws with seven live paths left no
       flag.
     - medium
     - The reset value of pivot_shift is 6, which flags all 3,000 and none
       of 3,000 well-conditioned draws (smallest pivot 2^-2.9 of its
       diagonal). The limits of both tests are stated in spec 4.6.
     - Draws of the case generator, recorded in spec 4.6; ``test=numerics``
   * - DR-20
     - With a synchronous two-flop reset synchronizer, ``s_axis_tready`` stays
       high for up to two edges after ``rst_n`` falls, so a beat is taken by
       logic that is about to be reset, and the source counts it as sent.
     - medium
     - The synchronizer is three flip-flops that assert and release at
       edges. Its second stage, the port hold, clears the registers that
       drive ``s_axis_tready`` and ``m_axis_tvalid`` one edge before the
       internal reset, so both ports are closed from the first edge at which
       the logic takes the reset (E + 3), and a beat taken up to E + 2 is
       dropped with its set. ``rst_n`` reaches only the first flip-flop, so
       every path from it to a port passes a register (spec 6.2,
       interface 6).
     - ``test=reset_packet``, ``test=reset_solve`` (no transfer from E + 3
       to R + 2, and the ``sts_busy`` rule after every edge);
       ``make reset-sim``; ``make reset-paths``, which times every path from
       ``rst_n`` with the set and clear arcs enabled and fails if ``rst_n``
       reaches either handshake output

3 Findings on the signed-off layout
===================================

The signed-off layout of run 5, its hand-off views and the evidence of its
checks were reviewed in the same way. These findings concern the hand-off and
the strength of the evidence, not the function, and are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-21
     - The abstract obstructs every occupied layer over the whole outline, so
       M1 to M7 are closed over the keep-out too, and the chip can neither
       place the process and thermal monitor there nor route to it.
     - medium
     - The abstract is open below M8 over the keep-out and closed elsewhere;
       the integration notes say how the monitor is placed and reached
       (integration 3). The kit's technology LEF has no overlap layer, so
       the outline stays a rectangle.
     - ``make check-lef`` on the built abstract (outline, pins, supply
       straps, nothing below M8 in the keep-out), which fails on the old
       abstract and on ``tests/cases/lef_bad``; sign-off fault
       ``keepout_obstructed_in_abstract``
   * - DR-22
     - The own checks are shown to fail only by hand-run ``-bad`` targets, and
       sign-off's ``faults`` check has no entry, so a check that stopped
       catching its fault would pass unnoticed.
     - medium
     - One ``[[fault]]`` per own check of ``make signoff`` in the sign-off
       configuration: a sliced register off its site, a cell and an M3 wire
       in the keep-out, a pin on the wrong edge, a cut scan chain, the
       interrupt register without reset, a changed gate in the final
       netlist, an obstruction in the abstract's keep-out, a perturbed
       timing model, an unextracted clock net and a lengthened chain in the
       chain description.
     - Sign-off ``faults``
   * - DR-23
     - Five mutants survive the bench and rest on reading alone. Two change
       behaviour: a solve up to 39 cycles longer, and a store written while
       the block is in reset.
     - medium
     - Mutant 90 is killed by a bound on the solver's pace after a stall
       (spec 5.4), mutant 108 by the rule that no store is written after the
       first edge of a reset (spec 6.2), and mutant 96 is proved equal to the
       solver's RTL from a reset by the equivalence checker. Mutants 4 and
       104 stay survivors: the checker gave no answer within 900 s, and no
       test at the ports can tell them apart (``tb/README.rst``, section 3).
     - Sign-off mutants (29 of 30, 17 of 20); ``test=backpressure``;
       ``make reset-sim``; ``make mutant-proofs``
   * - DR-24
     - The two pairs of the reset synchronizer can resolve one release of
       ``rst_n`` on different edges, and neither order was run. The
       documents disagreed on the number of flops and on whether they are
       chain members.
     - medium
     - The synchronizer is one row of three flip-flops, so the port hold and
       the internal reset take each change of ``rst_n`` from the same stage
       and fall together on release (spec 6.2). The three are ordinary scan
       flip-flops on the chains, with no asynchronous set or clear, as the
       specification, interface and integration notes say.
     - ``make reset-sim``; ``make reset-paths``; the bench's reset runs
       (DR-20)
   * - DR-25
     - The SLVT share of 8.7% counted fill and tap cells in its denominator,
       well below the share of logic cells that the 35% limit is about.
     - low
     - The share counts logic cells only (cells with a signal output); both
       figures are printed with their denominators: 10.9% of 55,918 logic
       cells, 8.7% of all standard-cell instances.
     - ``scripts/check_floorplan.tcl`` on the placed and final layout;
       ``make check-floorplan-bad``
   * - DR-26
     - Utilization was given as 54.1% and 57.7% in the README and as 62.8%
       and 62.9% in the run table, with no single definition.
     - low
     - One definition (spec 7.1): logic, tap and macro area over the core
       less the keep-out, fill and decap not counted, computed by
       ``scripts/check_floorplan.tcl`` and used in every table.
     - ``scripts/check_floorplan.tcl``; README and run table
   * - DR-27
     - The sign-off deck checks 66 of the die's 330 windows a run, so four
       fifths of the die have no DRC record.
     - low
     - ``make drc-full`` runs the flow's KLayout deck over the whole die of
       the final GDS (runs/run06). It finds markers only in rules that
       sign-off counts as stock: errors of the deck (V5.M6.AUX.2 and
       V7.M8.AUX.2 on the wrong edges, M8.W.2 on M8 shorter than its range),
       the via arrays of the supply stacks (V4, V6, V7 AUX.2), tip and
       parallel-run rules on M4 and M5 that the platform's technology LEF
       does not give the router, and the kit's own cells. None was fixed:
       the deck and the cells are the kit's, one-column stacks would
       quadruple the stacks' resistance against an IR drop of 1.53% of 2%,
       and the routing rules need a changed technology LEF, which was not
       tried. Open.
     - ``runs/run06_full_die_drc.rst``; ``make drc-full-bad``
   * - DR-28
     - The timing models were written for the functional mode only and never
       compared with the block's own timing; the scan ports' arcs, the
       insertion delay and the port figures were not shown to agree with
       sign-off, and the hand-off SDC was the functional one.
     - medium
     - SS and FF models of both modes, one session each, and the SDC of both
       modes in the views. The models ask up to 14 ps more hold of the
       capture stream than sign-off, because their timer lowers the delay
       of a cell whose two inputs switch together; the check allows that
       pessimism up to 15 ps and 5 ps of optimism (integration 2).
     - ``make check-models`` on the four models (325 figures each);
       ``make check-models-bad``; sign-off fault ``timing_model_perturbed``
   * - DR-29
     - Clock insertion delay and skew at SS and FF appeared only in run
       records, though the chip's clock must be balanced to them.
     - low
     - ``scripts/clock_tree.tcl`` measures insertion delay (min, mean, max)
       and skew over the 11,661 register and 6 SRAM clock pins, and the clock
       cells by Vt, one corner a session; the figures are in the README and
       integration 4.
     - ``make clock-tree`` in ``make signoff``; ``make clock-tree-bad``;
       sign-off fault ``clock_net_unextracted``

4 Findings on release 1.0 and the release 1.1 plan
===================================================

Release 1.0 was rebuilt from a clean clone and its power, IR and DRC
figures were read against what the chip will budget on. The plan of release
1.1 (specification, section 11) was then read against the interface, the
status and ingest RTL, the committed views and the sign-off configuration.
The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-30
     - The workload power of 58.2 mW counts the six SRAMs twice over: the
       specification's 17.0 mW for the macros and the clock energy that the
       placeholder SRAM Liberty charges on every edge (37.6 mW of SRAM in
       all against 20.5 mW of logic). A chip that budgets on the one figure
       counts the SRAMs about twice.
     - medium
     - The README and integration 6 give sign-off's breakdown (macro,
       clock, sequential, combinational, leakage), the SRAM part by source,
       and the block's power with the SRAMs at the specification's figures
       alone, each with its run, and say what the IR figure was computed
       with.
     - Sign-off power figures of the release run (``runs/signoff.csv``),
       quoted in the README and integration 6
   * - DR-31
     - The integration notes split the 2% IR limit between the block and the
       chip (0.47% left to the chip's grid), which no requirement of the
       block sets.
     - low
     - Integration 6 gives the block's own drop and the conditions under
       which it was computed, and leaves the chip's budget to the chip.
     - Integration 6
   * - DR-32
     - The flow's whole-die DRC had never ended on the front-end and V0 to
       M3 rules, so most of the die had no DRC record on those layers.
     - medium
     - ``make drc-full`` runs the deck in sections side by side, each to its
       end, and records each section's time and markers; markers outside
       the classes of run 6 are traced to their cause.
     - ``runs/run10_drc_sections.rst``; ``make drc-full-bad``
   * - DR-33
     - Four mask registers placed beside their neighbours in the ingest's
       control group would all join chains 1 and 2, giving chains of 1,459
       against 1,457, which the balance rule rejects.
     - high
     - Each new register joins a different chain among 1 to 7, beside that
       chain's nearest member (specification 11.3): chains 0 to 4 hold
       1,458 flops and chains 5 to 7 hold 1,457. The fault on the chain
       description now lengthens chain 2, which the ECO lengthened.
     - ``make check-floorplan-final`` (``8 chains of 1458 1458 1458 1458
       1458 1457 1457 1457 flops``), ``make scan-sim-final``, ``make
       check-chains``; sign-off fault ``chain_description_wrong``
   * - DR-34
     - The plan kept the 1.0 views and checked the base's identity without a
       committed reference, while the 1.1 SDC views take their port delays
       from another register and the chains change length and parity, so
       the chip's 1.0 models, SDC and scan patterns would no longer fit.
     - high
     - ``views/`` holds the views of 1.1. The abstract is byte-equal to
       1.0's. ``eco/base_1_0.sha256`` holds the digests of release 1.0's
       final DEF and netlist, taken at the 1.0 commit, and the build stops
       when the rebuilt base differs. The release notes say which views
       changed and that the chip must take the 1.1 models, SDC and chain
       description.
     - ``make base-check`` in ``make signoff``, ``make base-check-bad``
       (one cell moved by a site); sign-off ``rebuilt`` on the 1.1 views
   * - DR-35
     - A mask gate after the rise detection would lengthen the path from the
       unregistered ``sts_irq_clear`` input to ``irq_q`` and move the
       model's setup arc.
     - medium
     - The mask is applied to the events before the gate that sees the
       clear (specification 11.1). Synthesis merged the mask into that
       gate's cone all the same, and the copied cone missed setup by 32 ps
       at placement; the ECO's repair of the new cells met it.
     - Sign-off slack and port budgets on the ECO layout; ``make
       check-models``
   * - DR-36
     - A layout comparison written by the project either fails on a correct
       ECO or, with a list written after the run, cannot fail.
     - medium
     - Sign-off's own ``[frozen]`` against the rebuilt base, keeping
       placement, pins, pin order, outline and clock tree. The exceptions
       (the 11 removed cells of the old interrupt cone and the four mask
       registers as new clock sinks) follow from the netlists and are
       named in the configuration before the run; no project script
       repeats the comparison.
     - Sign-off ``frozen``, with its figures in ``runs/run11_release_1_1.rst``
   * - DR-37
     - With flags masked, a controller that clears after each poll erases an
       unmasked event that rose one edge before its clear.
     - low
     - The 1.0 clear is kept; interface 5.1 states that a masking
       controller reads and clears when it takes an interrupt and that an
       event between read and clear is lost, as in 1.0.
     - Interface 5.1; ``test=mask_result`` (masked and unmasked events on
       adjacent edges around a clear, three times)

5 Findings on release 1.1 and the release 1.2 plan
===================================================

Release 1.1 was built again from a clean clone to sign-off, and the plan of
release 1.2 (specification, section 12) was read against the rest of the
plan, the 1.1 RTL, the clock-tree hooks, the sign-off configuration and
sign-off's timing and instance power of the 1.1 build. The findings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-38
     - Release 1.1's RTL and bench existed only as patches applied to
       copies in the build folder, and ``design.json`` named the copies, so
       ``rtl/`` and ``tb/`` showed release 1.0 while sign-off read
       generated files, and the next change would patch a patch.
     - medium
     - ``rtl/``, ``tb/`` and the reset bench hold the current release and
       ``design.json`` names them; releases 1.1 and 1.0 are built from
       their commits (README).
     - Sign-off design, bench, coverage and mutants on ``rtl/`` and
       ``tb/`` before any power change, as in 1.1 (run 12); sign-off lock
       against the locked 1.1 bench
   * - DR-39
     - New clock gates on 1.1's critical paths skew them: the launch flop
       of the worst path (lane ``operand_a`` to the multiplier register) is
       behind a gate and its clock arrives 37 ps after the ungated
       capture's, and gating a launch stage but not its capture costs the
       other families (reciprocal multiplier to partial products, lane
       products, correlator stages) as much.
     - high
     - Launch and capture of each such family are gated together, from
       gates of the same kind that take the clock at the same depth (lane
       operand, multiplier and product stages, reciprocal operand and
       partial-product stages, correlator stages 1 to 3). The measured
       skew stays about that of 1.1 (30 to 35 ps with the derates), so it
       was held, not removed.
     - Launch-to-capture skew, setup at SS and hold at FF of the families
       against 1.1 in trials 1 and 3 (run 13); sign-off slack on the
       release (run 14)
   * - DR-40
     - The plan's power breakdown did not add up to sign-off's figures
       (SRAM leakage inside the macro figure, other logic 7.03 mW, the
       solver's gated net and its ungated pipeline flops left out), and the
       levers as listed gave 2.8 to 3.6 mW against 3.15 mW needed.
     - medium
     - Breakdown restated from the instance power, each kind with its
       leakage, each lever with its expected saving; the normal-equation
       stage registers and the lanes' read registers are among the gated
       groups (specification, section 12).
     - ``make power-breakdown`` reproduces sign-off's 1.1 clock,
       sequential, combinational and logic figures exactly and fails on
       three bad inputs (run 12); each lever's saving in run 13
   * - DR-41
     - Gating the SRAM clocks would be undone by the clock-tree hooks,
       which feed each macro's clock pin from a new buffer at the nearest
       ungated leaf, and the final netlist would then differ from the
       synthesized one at the SRAM clock pins.
     - medium
     - The SRAM clocks are not gated in 1.2.
     - Sign-off equiv and clocks on the release (run 14)
   * - DR-42
     - A gate placed by its flops stops little more than its own net while
       the trunk keeps running, and the plan set no bound on insertion
       delay, though the chip's tree is balanced to 1.1's.
     - medium
     - Each gate takes the clock near the root of its group's subtree, and
       its enable is timed at its own clock arrival; the register mean
       insertion delay stays within 10 ps of 167.1 ps (SS) and 110.2 ps
       (FF).
     - ``make clock-tree``: power of the trunk, the trees below the gates,
       the SRAM clock buffers and the gates, each gate's enable slack and
       the insertion window, which fails outside it (run 14)
   * - DR-43
     - Moving only ``rtl/`` and ``tb/`` out of the patches would lose the
       1.1 reset bench change, leave the mask-reset fault patching a patch
       that no longer builds, and leave the configuration naming the ECO's
       paths.
     - medium
     - The whole 1.1 patch set moved into the tree, the fault patches
       ``rtl/ccal_ingest.v``, and the configuration and fault scripts name
       the 1.2 results.
     - ``make reset-sim`` with its flag line (run 12); sign-off faults
       catching every entry on the release (run 14)

6 Findings on release 1.2 and the release 1.3 plan
==================================================

Release 1.2 was read (README, release notes, run records 12 to 14, the
clock gates, the Vt recovery stage and the layout), and the plan of release
1.3 (specification, section 13) was then read against the rest of the plan,
the locked limits, sign-off's checks and the records of release 1.1's ECO.
The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-44
     - Run 13 put the fall of setup slack from +28.6 to +17.7 ps on the Vt
       recovery, but the recovery's own log gave the flow's worst path 11.3
       ps before and 10.0 ps after, and sign-off was never run on the
       layout before the stage.
     - medium
     - ``make slack-before-recovery`` runs sign-off's slack on the layout
       before the stage. On 1.2 it read +19.1 ps before and +17.7 after, so
       about 9 of the 10.9 ps lost since 1.1 went before the recovery, in
       the gated tree and the new placement. The recovery did swap cells of
       the worst family (4 to 7 on each lane's new worst path). The kept
       margin rises from 10 to 20 ps (specification, 13.4). The families'
       skew of DR-39 stays open.
     - Sign-off slack before and after the recovery on the release build
       (run 16); family slacks (run 15)
   * - DR-45
     - Hold buffers rose from 3,778 to 5,490 in 1.2 with no record of where
       they sit.
     - low
     - ``make hold-buffers`` counts them by mode and kind of end. On 1.2,
       4,217 sat on scan links across gate subtrees, of 6,110 such links.
       The chains are now ordered within gate subtrees (specification,
       9.3), which leaves 432 links across gates.
     - Hold-buffer counts before and after (run 15) and on the release
       (run 16); FF hold slack by sign-off
   * - DR-46
     - Trial 1 of 1.2 put the register mean insertion 20.6 ps over 1.1's,
       and the cause was not found.
     - low
     - Seen again in one trial of the chain order (189.9 ps at SS): the
       tree builder put the root buffer at the clock pin with a fanout of
       one and the gates two levels deeper. The release's tree stays
       inside the window; no setting holds the root's shape yet.
     - ``make clock-tree`` on every build; the trial (run 15)
   * - DR-47
     - Spare flops held out of the chains would be unchained scan flops,
       which the floorplan check and the chain writer reject.
     - high
     - Spare flops join the chains like any flop, D tied; the chains are
       5 x 1,468 and 3 x 1,467 (specification, 13.3).
     - Final floorplan check, ``make scan-sim-final``, chain description
       check (run 16)
   * - DR-48
     - A spare flop with its clock tied off is unclocked, which sign-off's
       constrained check rejects, and one hooked to a leaf later in metal is
       a sink that the tree never balanced.
     - high
     - Spare flops are clocked from ``clk`` in the RTL, so they are sinks of
       ungated leaves of the built tree. Their power counts in the goal.
     - Sign-off constrained, clocks, structure and power on the release
       (run 16)
   * - DR-49
     - After a change the patched RTL still holds every island, so the
       reference netlists hold a spare flop with D tied where the layout
       holds the new register; tying the cut cone's inputs would make
       constants outside ``u_spare*``.
     - high
     - The island's ``USED`` parameter and the top's ``spare_used``
       function take the used spares out of the RTL, set by the change's
       patch; the mapper checks the entries against its choice. The cut
       cells keep their inputs.
     - Sign-off equiv, rtl and structure of the rehearsal (run 17)
   * - DR-50
     - A change of 1.1's size could not close setup with smallest-drive LVT
       spares, as the recovery left paths at 10 ps and nothing can be
       resized in metal.
     - high
     - Each island has a NAND2x2, NOR2x2, AOI22x1 and an SLVT BUFx4; the
       recovery keeps 40 ps on the control, status and interrupt cones and
       the ``sts_*`` paths (specification, 13.4), which fell to 32.5 ps
       without the rule on a trial.
     - The cones' slack in the recovery log (runs 15 and 16); the
       rehearsal's slack on the touched paths (run 17)
   * - DR-51
     - The rehearsal started from a side build with no proof that it equals
       the release, its change was half the size claimed, and its record
       left out the scan, reset and bench runs on the changed netlist.
     - medium
     - ``make metal-release`` rebuilds the release and stops unless its
       final DEF and netlist match ``eco/release_1_3.sha256``. The
       rehearsal adds four control flops with load enable and reset, a
       mask and a changed ``irq_q`` on the ``sts_irq`` path.
     - Digest check and the rehearsal's sign-off, bench, scan, reset and
       island checks (run 17)

7 Findings on release 1.3 and the release 1.4 plan
==================================================

Release 1.3 was read (README, release notes, run records 15 to 17, the
spare islands, the Vt recovery, the metal-only flow and the whole-die DRC),
and the plan of release 1.4 (specification, section 14) was then read
against the rest of the plan, the locked limits, sign-off's rules on
timing, power and configurations, the 1.3 configurations, constraints,
flow settings and Vt recovery, and run records 13 and 15 to 17. The
findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-52
     - Whole-die DRC markers of LIG.LISD.S.7 rose from 176 to 492 and of
       V0.S.1 from 200 to 279 in 1.3, 320 and 81 of them inside the spare
       islands, without a comparison of the islands' cell pairs and gaps
       with the same pairs elsewhere.
     - medium
     - ``make drc-pairs`` names the cells and row neighbours at each
       marker. On the 1.3 GDS every marker of both rules lies inside one
       cell: each ``TIEHIx1`` and ``TIELOx1`` carries 4 and 1 wherever it
       stands, at every gap, neighbour and orientation, inside the islands
       and out, and the clock gates and set flops carry the other V0.S.1
       markers. The islands' 80 tie cells give the whole rise, and no
       arrangement changes it, so the islands are not rearranged. Only an
       island without tie cells would carry fewer markers per cell than
       the rest of the die; that would make a change re-tie inputs across
       islands, and was not done.
     - ``make drc-pairs`` on 1.3 and ``make drc-full`` and ``drc-pairs`` on
       1.4 (run 20)
   * - DR-53
     - Setup, hold and arrival spread fell release by release, the tree
       builder picked the root's shape between builds, and the worst
       family's capture arrived about 30 ps early; a faster grade starts
       from no margin.
     - medium
     - Three clock trials at grade 2: a scripted root at the sinks'
       centroid and one under the clk pin each got a buffer of the
       builder's at the pin above it (one level more, 190.5 ps of mean
       insertion in the second), and the builder's own useful skew changed
       nothing. None was kept, and the trunk stays the builder's. The
       clock-tree report now records the root's cell and place and the
       gates by level on every build. Grade 2 was closed by synthesis and
       repair at its period instead.
     - ``make clock-tree`` and ``make path-families`` on every trial and
       the release (runs 18 and 19)
   * - DR-54
     - The project's own equivalence script gave no answer on an edited
       netlist and was not run on the rehearsal.
     - low
     - Two causes were found. The spare flops that carry the new registers
       keep their spare names, so the checker cannot pair them, and the
       checker gives no answer on 4 threads even on a full build's final
       netlist, which it proves on 8 in 30 s. ``make metal-equiv`` renames
       those flops from the spare map, and the script's help states that
       it decides a full build's final netlist and a change's with the
       rename map on 8 threads or more; an undecided verdict fails. On the
       1.4 rehearsal it proved the changed netlist equal to the patched
       RTL.
     - ``make metal-equiv`` on the 1.4 rehearsal's changed netlist (run 21)
   * - DR-55
     - The metal edit's guards against a moved or resized cell and its
       stop on a negative touched slack had never been seen to fail.
     - low
     - ``metal-edit-moved-bad`` and ``metal-edit-resized-bad`` move one
       placed cell by three sites, or give one used spare its other drive,
       after the entries and before the guard reads the database, and
       ``metal-timing-bad`` raises the setup uncertainty 50 ps past the
       touched slack (a margin would not change the slack). Each stage
       stopped, on the 1.3 and the 1.4 rehearsal's data.
     - ``make metal-edit-moved-bad``, ``metal-edit-resized-bad`` and
       ``metal-timing-bad`` (run 21)
   * - DR-56
     - The control, status and interrupt cones had 45.3 ps at grade 1 on
       1.3, which is -28.7 ps at grade 2, and no stage aimed at them.
     - high
     - The repairs after the tree and after global routing add a 40 ps
       margin to the cones' paths, the routed round repairs a cone under it
       by a setup pass of its own, and the Vt recovery fails when a cone
       ends under 40 ps (``make recover-bad`` shows the stop). Routing had
       taken the cones from 50.4 to 14.3 ps in a trial that repaired them
       after the tree alone.
     - Recovery log and sign-off slack at grade 2 (runs 18 and 19);
       rehearsal at grade 2 (run 21)
   * - DR-57
     - Grade 2's configuration on design.json would run the bench and the
       power workload at 813.8 ps, which sign-off's power check refuses
       against a 739.82 ps mode.
     - medium
     - ``design_grade2.json`` differs from ``design.json`` in the clock
       only, and the grade 2 configurations (release and rehearsal) name
       it, so every bench run and the workload run at 739.82 ps.
     - Sign-off bench, power, ir and goals of both grade 2 configurations
       (runs 19 and 21)
   * - DR-58
     - The clock lever was budgeted at 20 to 30 ps, but the worst family's
       skew is half derate, a delay buffer gave 5.9 ps, useful skew is
       bounded by the insertion window, and the port-register bar tightens
       to 37.0 ps at grade 2.
     - medium
     - The clock trials gave no kept gain (DR-53); the trial that moved
       the tree (1b) put the mean insertion 14 ps outside the window.
       Synthesis and repair at grade 2 gave 64 to 135 ps on the families
       (run 18). Sign-off's clock check at grade 2 holds the port registers
       to 37.0 ps.
     - ``make path-families`` and ``make clock-tree`` on every trial;
       sign-off clocks at grade 2 (runs 18 and 19)

8 Findings on release 1.4 and the release 1.5 plan
==================================================

Release 1.4 was read for review, and the plan of release 1.5 (specification,
section 15) was then read against the rest of the plan, the locked limits,
sign-off's rules on blocks, projects, timing, layout and levels, the macro
outlines, the flow scripts, own checks, Makefile, sign-off configurations,
metal-only flow and run records 18 and 19. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-59
     - The critical families' capture arrives 25.6 to 38.1 ps before their
       launch at SS at grade 2 on 1.4, the third release with DR-39 open.
       No clock trial gave a family's launch and capture a common subtree,
       which is what takes the derates of the unshared tree out.
     - medium
     - The full size stays as released. On the derivative the gates of
       each family of up to four gates stand side by side and hang on one
       leaf buffer, so launch and capture share the tree to that leaf; a
       lane's thirteen product and accumulator gates on one leaf came
       25 ps late and are left to the tree builder. Each family's skew and
       slack at SS and FF are recorded (specification, 15.4).
     - ``make OUTLINE=compact path-families`` on the trials and the release
       (runs 23 and 24)
   * - DR-60
     - The farthest register from a spare island rose from 22.8 to
       24.2 um against the 25 um check, with the grid aimed before global
       placement.
     - low
     - The derivative's grid is 21.6 by 18 um, 63 tiles as on the full size.
       With the full size's aim the farthest register lay 28.4 um away,
       beside the last lane's accumulators at the east edge. The islands
       are now aimed at the register field, sliced columns included, and
       the lanes' band ends 10 um short of the east edge: 20.9 um.
     - ``scripts/check_floorplan.tcl`` on the compact trials and release
       (runs 22 and 24)
   * - DR-61
     - The floorplan and abstract checks held full-size rules: 54 +- 4%
       utilization, a keep-out of a quarter of the core height (110 rows on
       the compact core, not 121), the settings read as text where the last
       ``export`` wins, and the coupler pair on the south edge only.
     - high
     - Each outline's settings file gives its utilization band, keep-out
       rows and arrangement, which both checks read. The reader refuses a
       name set twice or missing. The macro rules follow the arrangement.
     - ``make check-floorplan``, ``check-lef`` and ``check-outline-bad`` on
       both outlines (run 24)
   * - DR-62
     - The clock, cone and power checks were written for the full size at
       grade 2: the insertion window would fail a shorter tree that meets
       the plan, no check held the spread, the cones were judged at
       739.82 ps, and the drop and power checks read the full size's
       sign-off folders.
     - medium
     - The derivative's own checks: mean insertion at SS at most 170.5 ps,
       spread at most 29.6 ps, cones of 40 ps at grade 1, path families and
       power at grade 1 from its own sign-off folder, and no grade 2 check
       (specification, 15.5). Each new bound fails on its own in the bad
       targets.
     - The compact own checks of ``make signoff``; ``clock-tree-bad`` and
       ``cone-slack-bad`` with ``OUTLINE=compact`` (run 24)
   * - DR-63
     - An RTL change for the derivative would change ``rtl/``, which every
       configuration names, so the full-size rebuild would miss the 1.4
       digests.
     - medium
     - No RTL change was needed: the derivative closed with the RTL of 1.4.
       A derivative change would be a patch on a copy with a design file of
       its own, as the metal-only rehearsal does.
     - Full-size rebuild against ``eco/release_1_4.sha256`` (run 24)
   * - DR-64
     - The rehearsal patch names spares of the full-size grid; on the
       compact grid the mapper chooses others and stops, and editing the
       patch would break both full-size rehearsals.
     - medium
     - The derivative has its own patch and digests, and the metal-only
       flow takes the patch, digests, build folder and design files from
       the outline's settings.
     - ``signoff/ccal_compact_rehearsal.toml`` (run 25); the full-size
       rehearsal files unchanged
   * - DR-65
     - A flow variant alone would share the synthesized netlist, placed
       database, views and stamps of one build folder, so a grade 1 build
       of the derivative would overwrite the grade 2 netlist of the full
       size.
     - medium
     - Each outline builds in its own folder, ``build/ccal`` and
       ``build/ccal_compact``, selected with every setting by
       ``OUTLINE``.
     - ``make signoff`` building both outlines from one clean folder
       (run 24)

9 Findings on release 1.5 and the release 1.6 plan
==================================================

Release 1.5 was read for review (README, release notes, the compact
configuration and settings, run records 22 and 24, the continuous
integration, the status unit and the interface's status section). The plan
of release 1.6 (specification, section 16) was then read against the rest
of the plan, the interface's control packet, framing and status sections,
the status unit's and the ingest's RTL, the spare island, the metal-only
flow with its rehearsal patches, the sign-off configurations, the bench and
run records 11, 18, 19, 21 and 25. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-66
     - The whole-die DRC deck had not run on the compact GDS, whose
       placement, island grid and row ends are new, so run 20's finding
       (only stock classes, from the kit's tie cells) did not carry over.
     - medium
     - ``make drc-full`` and ``make drc-pairs`` on the compact 1.5 GDS and
       on both 1.6 GDS files, classes compared with run 20. No class
       beyond run 20's 18 was found, so none was fixed.
     - Runs 26 and 29
   * - DR-67
     - The compact's drop is 1.78 % on VSS against 1.24 % on VDD, worst at
       a hold buffer by the row ends beside the capture pair, and the
       estimate with the SRAMs 10 % higher had not been made there.
     - medium
     - Traced: 120 VSS rails there have no stack under the VSS strap that
       overhangs the row end by 11 nm, since the SRAM grid's 2 um halo
       ends 7 nm short of it, and the first stack is 11.59 um away (VDD's
       3.39 um). ``make ir-estimate`` now serves the compact from its own
       sign-off: 1.953 % on VSS, under 2 %, so the grid was not changed.
       A 1.9 um halo would give every rail its stack in a new layout.
     - Run 26
   * - DR-68
     - ``.ci/run`` took 22.6 minutes, the steps in series.
     - low
     - ``make ci`` runs the full size, the compact outline and the
       function checks as three groups side by side on 8, 3 and 3
       threads, each with its own log.
     - Measured CI time (runs table, run 30)
   * - DR-69
     - The compact settings called the metal-only digests a trial
       build's.
     - low
     - The comment says that they are the 1.5 layout's, matched by its
       release build, and when they are taken again.
     - ``flow/outline_compact.mk``
   * - DR-70
     - ``sts_irq_clear`` clears every flag with the interrupt, so an event
       between the controller's read and its clear is lost.
     - medium
     - Release 1.6: ``error_clear`` (control bits 45:42) and
       ``irq_clear_only`` (bit 46), interface sections 3.2, 5 and 5.1.
     - The bench's lost-event workload at both settings of
       ``irq_clear_only`` on the RTL and both changed netlists (runs 27
       and 28)
   * - DR-71
     - The cones' 40 ps check would fail a changed layout that sign-off
       passes, since the margin exists to be spent by such a change.
     - high
     - The 40 ps binds a base layout. On a changed layout the cones are
       judged at 0 ps (``make metal-own-cone-slack``), and
       ``make metal-cones-compare`` gives each cone path's slack on the
       release and on the change.
     - Cone tables of runs 27 and 28
   * - DR-72
     - With ``irq_clear_only`` at 1, an event of a set, unmasked flag at
       the edge of ``sts_irq_clear`` had two readings, and one put a gate
       on the ``irq_q`` cone.
     - medium
     - The interrupt side is 1.5's whatever ``irq_clear_only`` holds; only
       the flag registers see the gated clear. The mapping keeps the
       ``sts_irq_clear`` path to ``irq_q`` free of new cells (``--keep``
       of ``eco/cones.py``).
     - Bench cases ``only_meet`` with the flag 0 and 1 before, on the RTL
       and both changed netlists; unchanged ``sts_irq_clear`` path in the
       timing of runs 27 and 28
   * - DR-73
     - The bench took flags 0 and 1 from the block, so a mutant where a
       clear beats a flag 0 event, or ``error_clear`` is ignored on a
       masked flag 1, would pass.
     - medium
     - The bench patch predicts flags 0 and 1 from the beats that it
       sends, and checks all four flags at every edge.
     - Mutants ``clear_01`` and ``clear_02`` fail ``mask_ingest``
       (``make metal-mutants-clear``, nine mutants in all)
   * - DR-74
     - With the 1.6 views committed, the 1.5 configurations' rebuilt
       views would fail, and the 1.6 ones compared none.
     - medium
     - The ``[[rebuilt]]`` entries moved to ``ccal_clear.toml`` and
       ``ccal_compact_clear.toml``, against views written from each
       changed layout (``make metal-views``); the 1.5 views are
       compared at the 1.5 commit.
     - Sign-off rebuilt of the 1.6 configurations (runs 27, 28 and 30)
   * - DR-75
     - Acting from the commit pulse and the live payload would act one
       edge early, so one to four flops must carry the action.
     - low
     - One commit flop carries the commit to the act edge, where the beat
       register still holds the payload; with ``irq_clear_only`` two
       flops. 23 spares over four islands on the full size and 25 over
       seven on the compact.
     - Spares used by outline (runs 27 and 28)
   * - DR-76
     - Sign-off takes twelve bench runs at most and ``design.json`` lists
       twelve.
     - medium
     - The new cases play inside ``numerics``, ``mask_ingest``,
       ``mask_result`` and ``reset_solve``, each still playing its 1.5
       case in full; no run was replaced. ``make metal-bench-1-5`` plays
       the 1.5 bench on the 1.6 RTL and ``metal-bench-1-5-netlist`` on
       each changed netlist.
     - Results in runs 27 and 28
   * - DR-77
     - A second handler pass could send a clear while an earlier one
       waits behind a coupler packet and erase a rise between them.
     - medium
     - The sequence names a flag only after every earlier clear of it has
       acted (interface, 5.1); the workload overlaps handler passes with a
       clear waiting in the stream.
     - Lost-event workload (0 of 42 rises lost at ``irq_clear_only`` 1,
       5 of 64 at 0, in ``numerics``)
   * - DR-78
     - One RTL patch cannot hold both outlines' ``spare_used`` entries.
     - low
     - ``eco/clear_rtl.patch`` and ``eco/clear_spares_full.patch`` or
       ``eco/clear_spares_compact.patch``, a design file and ``equiv`` /
       ``rtl`` per outline; the copies differ only in ``spare_used``.
     - Sign-off of both changes (runs 27, 28 and 30)

10 Findings on release 1.6 and the release 1.7 plan
===================================================

Release 1.6 was read for review (README, release notes, run records 27 to
30, the metal-only flow and its mapper). The plan of release 1.7
(specification, section 17) was then read against the rest of the plan,
the requirements, the locked limits, the kit's macro abstracts and
Liberty files, the RTL wrappers, constraints, flow scripts, own checks,
metal-only flow and patches and the sign-off configurations. The
findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-79
     - Run 28 said that the compact's first changed layout passed every
       sign-off check while the bench failed ``mask_ingest`` on its
       netlist, a difference in the next state of ``u_status.irq_q``
       that a register-by-register proof must find, and the mapper
       accepted a change on random patterns.
     - high
     - The first mapping was rebuilt as a fault input. Sign-off's
       ``equiv`` and ``rtl`` fail it at ``u_status.irq_q``; the own
       equivalence fails it undecided. Neither had run on it in run 28,
       whose record is corrected. The mapper now proves the next state
       of every register and port that an edit reaches before it writes
       the edit list; the first mapping stops there.
     - Run 31; fault ``first_compact_mapping`` of the compact change's
       sign-off; ``make metal-map-proof-bad``
   * - DR-80
     - Hold at FF fell from +7.9 to +7.4 ps on the full size with the
       change, while the worst touched path held +19.0 ps, and no record
       named the path that moved.
     - low
     - The same path before and after (``u_ingest.beat_data_q[17]`` to
       ``u_cap0`` ``wd_in[17]``): a new net on the next M7 track beside
       the SRAM's clock net adds 1.68 fF to it. ``make metal-touched``
       now also times the untouched nets coupled to rerouted nets.
     - Run 32; ``make metal-touched``
   * - DR-81
     - The whole-die deck found 4 and 10 more M4.S.5 and M5.S.5 markers on
       the full size and 34 and 14 more on the compact, not traced.
     - low
     - Every new marker lies on a net that the change routed. The metal
       flow can now check its route for these rules and route the
       changed nets again around each new marker
       (``METAL_SHORT_RUN_ROUNDS``): both 1.6 changes, rebuilt in scratch
       folders with it, have no new marker in the deck's M4 section. The
       released 1.6 layouts stay as released; the derivative's rehearsal
       takes the check.
     - Run 33; ``make drc-new-markers``
   * - DR-82
     - The SRAM derate list named the three 1.6 masters, so on the
       derivative two names match nothing and the 256 x 32 macros get
       5 %.
     - high
     - Both modes' constraints take the derate list by a query on the
       kit's SRAM masters (``*/fakeram*``), which gives the 1.6 list on
       the 1.6 blocks (views unchanged, layouts on their digests) and
       the derivative's own macros there.
     - Sign-off ``sdc`` on both derivative configurations (20 of 20)
   * - DR-83
     - SRAM power for the drop is 70.6 and 75.6 mW on the derivative
       (Liberty clock energy of 15 macros plus ``macro_mw``), against
       37.6 and 39.6 mW in 1.6; scaled, 2.1 and 2.3 %.
     - high
     - Estimated on the first floorplan of the kept arrangement: 75.5 mW
       of SRAM power, 1.12 % VDD and 1.22 % VSS at grade 2, under the
       full size's 1.45 %, since every slice stands under a strap pair
       with stacks to its pins. No lever was needed and the M9 straps and
       abstract are unchanged. Sign-off's own drop check cannot take the
       locked macro table on these memories (``tool:`` row); two
       configurations with the derivative's table stand in.
     - Stand-in sign-off at both grades; ``make ir-estimate``
   * - DR-84
     - The rehearsal's patches fail most hunks after the 1.6 patches, and
       its run swap replaces ``numerics``, which carries 1.6 cases.
     - medium
     - The rehearsal change rebased onto the 1.6 patches as a
       function-only patch (with a kept net, ``sat_event``, for its
       timing at grade 2), the derivative's ``spare_used`` entries as a
       patch of their own, and ``mask_saturation`` in place of
       ``malformed``, whose case ``mask_ingest`` also plays. 18 spares,
       41 nets rerouted, no new short parallel run; base layers frozen.
       SIGNOFF OPEN on the power and drop tool rows alone.
     - The derivative's rehearsal sign-off (run 36)
   * - DR-85
     - The geometry script, spare grid, pin script, flow check and
       floorplan check assumed one macro per wrapper or six macros.
     - medium
     - Each finds the macros by query, with masters and count from the
       outline's settings. Both 1.5 layouts rebuilt with the new scripts
       still match their digests, the 1.6 changed layouts have digests
       of their own (``make metal-change-check``), and the floorplan
       check judges the derivative's 15 macros one by one.
     - Digest checks in ``make signoff``; ``make check-narrow-bad``
   * - DR-86
     - Slices placed lane by lane stand two strap pitches apart, so a
       store's shared nets span 60 um or more.
     - medium
     - Each store's shared address, enable and write pins get a buffer
       of their own where they share a net with other loads (the capture
       pair shares its address and write in the RTL), and ``make
       sram-nets`` checks that each store's nets reach its slices alone
       and meet setup. Coupler slice k stands under lane k.
     - Run 34; ``make sram-nets``; sign-off timing
