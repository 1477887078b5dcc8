.. ----------------------------------------------------------------------
.. release_notes.rst    Release notes of Organettor-CCAL
.. ----------------------------------------------------------------------

==============================
Organettor-CCAL release notes
==============================

1 Release 1.8
=============

1.1 Release
-----------

Organettor-CCAL 1.8 mends two defects of the released blocks and lays
every block out anew. ``sts_busy`` fell for one cycle when the last
result beat of one set and the coupler header of the next were
transferred at one edge, and ``rst_n`` reached ``s_axis_tready`` and
``m_axis_tvalid`` through the asynchronous set of the port hold pair, a
path that neither the flow nor sign-off timed. The reset synchronizer is
now three flip-flops that assert and release at edges, both handshake
outputs are registers that close one edge before the logic takes the
reset, and an accepted coupler header counts as busy from the cycle after
its transfer (interface, sections 2, 5 and 6; specification, section 6.2).
The function of 1.6 stands in the tree's RTL, and the full size, the
compact derivative and the 256 x 32 derivative are each laid out from it
with every spare island free. Their outlines, pins, pin order, supply
straps and abstracts are unchanged. Release 1.8 is commit 77b6a16.
``make signoff`` rebuilt the three layouts from an empty build folder,
each against its digests, and ran the seven configurations on that build
(run 40).

1.2 Which views the chip takes
------------------------------

Every chip takes its block's views again, except the abstract and the pin
table, which are unchanged. The views are listed below.

==========================  =================================  ==========================================
View                        Where                              Change
==========================  =================================  ==========================================
Abstract                    ``views/ccal.lef``,                byte-equal to 1.7's
                            ``views/compact/``,
                            ``views/narrow/``
Timing models               ``views/*ccal_{ss,ff}_*.lib``      ``rst_n`` timed by the setup of the
                                                               synchronizer's first flop; new layout
Constraints                 ``views/*ccal_*.sdc``              port delays referred to another register
Chain description           ``views/*ccal_chains.txt``         11,746 flops, 1,469 on chains 0 and 1
                                                               and 1,468 on chains 2 to 7, new order
GDS, netlist, parasitics    ``build/ccal*/views/``             new layout
==========================  =================================  ==========================================

A chip must also take the interface's new reset edges: the stream
handshakes close at the third edge that samples ``rst_n`` low, not as it
falls, so a stream neighbour can see a transfer at the first three edges
of a reset, and at power-up the handshakes are known only after the
clock has sampled ``rst_n`` low three times (integration notes, section
5). The scan patterns are generated from the new chain descriptions.

1.3 Figures
-----------

The figures of the three layouts, against the specification's targets,
are in the specification, section 18.6, and in the README. Against 1.7,
the full size's setup at grade 2 is +10.7 ps (+15.8 ps), its hold at FF
+9.5 ps (+7.4 ps), its cones at grade 2 50.9 ps (20.4 ps on the changed
layout of 1.6), its logic power 17.04 and 18.61 mW (16.73 and 18.27 mW)
and its drop at grade 2 1.64 % (1.45 %). The compact keeps +25.1 ps of
setup and +9.3 ps of hold, and the 256 x 32 derivative +13.5 ps at grade 2
and +9.8 ps.

1.4 Changes
-----------

* ``rtl/`` and ``model/`` hold the function of 1.6, and the reset and
  ``sts_busy`` mends of section 1.1. The reset synchronizer's three flops are
  scan flops on the chains like every other flop.
* The release's bench is the locked bench with ``eco/clear_bench.patch`` and
  ``tb/busy_reset.patch`` applied to a copy (``make bench-src``). It judges
  the reset by the interface's edges and checks ``sts_busy`` after every
  edge, and its ``backpressure`` run plays a set hand-over at zero to three
  edges apart. ``tests/reset/reset_tb.sv`` follows the new synchronizer.
* ``make reset-paths`` times every path from ``rst_n`` with the set and
  clear arcs enabled, in each mode and grade, and fails if ``rst_n``
  reaches either handshake output; it failed on every layout of 1.6 and
  1.7 (run 39). The floorplan check fails on a flop without scan.
* ``make signoff`` builds the three layouts from the tree's RTL and holds
  them to ``eco/full_1_8.sha256``, ``eco/compact_1_8.sha256`` and
  ``eco/narrow_1_8.sha256``; ``make design-files``, ``bench``,
  ``bench-netlist``, ``mutants-change`` and ``model-tests`` serve every
  outline. The four mutants of 1.8 join the nine of 1.6.
* The compact's tree balance speeds up clock cells 2 ps late against the
  mean, where it took 5 ps, to keep its register mean insertion under
  170.5 ps.
* The metal-only flow, the patches of the 1.6 change and the rehearsals
  stay in ``eco/`` and ``signoff/`` and run at commit f074712.

1.5 Sign-off
------------

``make signoff SIGNOFF_ARGS=--record`` at 8db37c3 from an empty build
folder took 135.5 minutes (run 40). ``signoff/ccal_grade2.toml`` and
``ccal_compact.toml`` ended in SIGNOFF PASS, and ``signoff/ccal.toml``
failed only the fault on ``irq_clear_only``'s reset, whose command failed
without the fault on a clean build; with the target mended at 77b6a16 the
configuration, run again on that build, ended in SIGNOFF PASS (30
passed, faults 14 of 14).
``signoff/ccal_narrow.toml`` ended in SIGNOFF FAIL and
``ccal_narrow_grade2.toml`` in SIGNOFF OPEN (section 1.6). Every own
check passed but the derivative's own equivalence. ``signoff run ...
--release`` passed on that build for ``signoff/ccal.toml``,
``ccal_grade2.toml`` and ``ccal_compact.toml``.

From commit ec61646 the project's own equivalence check proves a layout's
netlist against the synthesized netlist and that netlist against the RTL,
and it proves the derivative's final netlist. ``make signoff`` at ec61646
rebuilt the same three layouts and exited 0 (run 42):
``signoff/ccal.toml``, ``ccal_grade2.toml`` and ``ccal_compact.toml``
ended in SIGNOFF PASS, both configurations of the derivative in SIGNOFF
OPEN on the macro power table alone (``signoff/ccal_narrow.toml`` with
faults 11 of 11), and every own check passed.

1.6 Known limitations
---------------------

The limitations of 1.7 (section 2.7) stand, with the following changes.

* The 256 x 32 derivative is not signed off: sign-off's power and drop
  checks stop on the locked macro power table, as in 1.7. The project's
  own equivalence check proves its final netlist from commit ec61646 on
  (section 1.5).
* The metal-only flow needs the 1.8 digests and rebased rehearsal patches
  before it can change a 1.8 layout.
* The 1.6 layouts' 40 M4.S.5 and M5.S.5 places are no longer delivered.
* The compact's register mean insertion is 0.45 ps under its ceiling.
* At power-up the stream handshakes are unknown until the third edge that
  samples ``rst_n`` low.


2 Release 1.7
=============

2.1 Release
-----------

Organettor-CCAL 1.7 adds a derivative of the full-size block for chips
that take every SRAM from the kit's fakeram7 family. Each 256 x 64 store is
held by two fakeram7_256x32 macros and each 256 x 128 coupler store by
four, one complex entry a macro, so that lane k reads slice k of both
coupler stores. The workspace is the fakeram7_128x64 as before. The
derivative has the function of 1.6 with every spare island free, and the
full size's outline, pins, pin order, supply straps and keep-out. Its
abstract is byte-equal to the full size's. It is built at grade 2 and
signed off at both grades on one layout. The full-size and compact blocks
of 1.6 rebuild to their digests, and their views are unchanged. Release
1.7 is commit 9d13670. ``make signoff`` rebuilt both 1.5 layouts and
both 1.6 changes, each against its digests, and the derivative against its
own from an empty build folder, and ran the five configurations and the
derivative's two stand-in configurations on that build (run 37). The
derivative is described in the specification, section 17.

2.2 Which views the chip takes
------------------------------

The views of the derivative are listed below against those of the full
size.

=============================  ===============================  =================================
View                           Full size (chips of 1.4)         Narrow derivative
=============================  ===============================  =================================
Abstract                       ``views/ccal.lef``               ``views/narrow/ccal.lef``,
                                                                byte-equal
Pin table                      Organettor-CCAL pin table        The same
Timing models                  ``views/ccal_{ss,ff}_*.lib``      ``views/narrow/ccal_{ss,ff}_*.lib``
Constraints                    ``views/ccal_*.sdc``             ``views/narrow/ccal_*.sdc``
Chain description              ``views/ccal_chains.txt``        ``views/narrow/ccal_chains.txt``
GDS, netlist, parasitics       ``build/ccal_clear/views/``      ``build/ccal_narrow/views/``
=============================  ===============================  =================================

A chip of 1.4 that moves to the derivative keeps its floorplan, the pin
table, the clocks and port budgets, and the balance of its tree, since the
registers' mean clock insertion of 168.7 ps at SS and 115.2 ps at FF lies
within 10 ps of 166.2 and 107.9 ps. It takes the timing models,
constraints, netlist, GDS, parasitics and chain description again
(integration notes, section 12). The constraints differ from the full
size's only in the SRAM derate lines, which take the derivative's masters,
and in the register to which the port delays are referred. The chains hold
11,743 flops, 1,468 on chains 0 to 6 and 1,467 on chain 7, in a new order,
so the scan patterns are generated from the derivative's own description.
Chips of 1.6 need nothing new.

2.3 Figures against the full size
---------------------------------

The derivative's figures are listed below against those of the full
size's 1.6 layout (the SRAM figures are estimates, integration notes,
section 6).

=========================================  ================  ================
Figure                                     Full size         Narrow
=========================================  ================  ================
Setup slack, SS, grade 1                   +89.7 ps          +92.4 ps
Setup slack, SS, grade 2                   +15.8 ps          +18.4 ps
Hold slack, FF                             +7.4 ps           +8.4 ps
Cones at grade 2                           20.4 ps           68.5 ps
Logic power at the workload, grade 1       16.73 mW          17.21 mW
Logic power at the workload, grade 2       18.27 mW          18.81 mW
Sign-off total with the SRAMs, grade 2     57.89 mW          94.31 mW
Static drop, VDD and VSS, grade 2          1.44, 1.45 %      1.15, 1.10 %
Placed logic cells, SLVT share             52,044, 15.2 %    54,197, 12.9 %
Utilization, final                         56.7 %            57.7 %
Register mean insertion, SS and FF         170.6, 112.3 ps   168.7, 115.2 ps
Farthest register from a spare island      24.2 um           23.9 um
=========================================  ================  ================

The full size's cones are those of its changed layout, judged at 0 ps,
and the derivative's those of a base layout, judged at 40 ps. Sign-off
counts about twice the full size's SRAM power on the derivative, yet its
drop is lower, because every slice stands under a strap pair with stacks
down to its supply pins.

2.4 Changes
-----------

* ``OUTLINE=narrow`` selects the derivative's settings for every stage,
  check, view and the metal-only flow. It builds in ``build/ccal_narrow``
  from a source copy that ``make narrow-src`` writes, and its release
  digests are ``eco/narrow_1_7.sha256``.
* Two arrangements of the derivative were compared and ``rows`` was kept,
  with the stores along the north edge and coupler slice k of both
  coupler stores under lane k, each slice on a supply pair (specification,
  17.2, and run 34).
* On the derivative the port nets keep their buffers from the flow's port
  buffering on, and each store's shared address, enable and write nets get
  a buffer tree of their own, which ``make sram-nets`` checks
  (specification, 17.3).
* The SRAM derate of both modes takes the kit's SRAM masters by a query,
  which gives each outline its own macros. The 1.6 blocks keep their
  layouts and views.
* The layout scripts and own checks find the SRAM macros by query, with
  the masters and their count from the outline's settings. The floorplan
  check judges the derivative's 15 macros one by one (``make
  check-narrow-bad``), and ``make check-abstract`` holds its abstract to
  the full size's.
* Two stand-in configurations measure the derivative's power and drop with
  its own macro power table (specification, 17.6).
* ``make packages`` (``scripts/packages.sh``) installs the distribution
  packages that the checks need, and ``make signoff`` checks them before
  it builds anything (run 37).
* The metal-only flow takes the derivative's settings, and the rehearsal's
  change is rebased onto the 1.6 patches (run 36). ``make
  metal-change-check`` holds each rebuilt 1.6 change to digests of its own
  (``eco/clear_full_1_6.sha256``, ``eco/clear_compact_1_6.sha256``).
* The mapper proves its edit list before it writes it, ``make
  metal-touched`` also times the untouched nets coupled to rerouted nets,
  and a change can route its nets again around new short parallel runs
  (``METAL_SHORT_RUN_ROUNDS``), as section 2.5 describes.

2.5 Evidence on release 1.6
---------------------------

Three findings on release 1.6 were traced, as listed below. None of them
changes a released layout.

=====================================  ======  ==========================================
Finding                                Run     Result
=====================================  ======  ==========================================
The compact's first mapping, failed    31      Sign-off's ``equiv`` and ``rtl`` fail it
by the bench, was said to pass                 at ``u_status.irq_q``. Neither had run on
sign-off                                       it, and run 28's record is corrected.
Hold at FF fell from +7.9 to +7.4 ps   32      A new net beside the SRAM's capture clock
on the full size                               net adds 1.68 fF to it
New M4.S.5 and M5.S.5 markers of the   33      Every new marker lies on a net that the
whole-die deck on both 1.6 layouts             change routed
=====================================  ======  ==========================================

The first compact mapping was rebuilt as a fault input. The own
equivalence gave no answer on it within 8.2 minutes, which fails but names
no register. The mapper now proves the next state of every register and
port that an edit reaches on a satisfiability miter before it writes the
edit list. Both released mappings pass at 7 of 7 points with their edit
lists byte-equal to the release's, and the first mapping stops at
``u_status.irq_q``. The compact change's sign-off takes it as a fault.

The worst hold path on the full size is the same before and after the
change, ``u_ingest.beat_data_q[17]`` to ``wd_in[17]`` of ``u_cap0``. The
change's net ``eco_n13`` runs for 14.1 um on the M7 track next to the
clock net that feeds the SRAM, whose clock then comes 0.4 ps later. ``make
metal-touched`` now also times every untouched net with 0.1 fF or more of
coupling to the change's routed nets. The worst such hold at FF is +7.5 ps
on the full size and +10.2 ps on the compact.

``make drc-new-markers`` attributes each marker to the nets that face it.
The new places were 30 on the compact and 10 on the full size. When a
change's settings set ``METAL_SHORT_RUN_ROUNDS``, the metal flow runs the
two rules on each spliced route and routes the changed nets again around
each new marker. Both 1.6 changes, remade in scratch folders with six
rounds, had no new marker in the deck's M4 section and kept sign-off's
setup and hold. The released 1.6 layouts keep their markers, and the
derivative's changes take the check.

2.6 Sign-off
------------

``make signoff`` ran ``signoff/ccal_clear.toml``,
``signoff/ccal_clear_grade2.toml``, ``signoff/ccal_compact_clear.toml``,
``signoff/ccal_narrow.toml`` and ``signoff/ccal_narrow_grade2.toml``, and
the derivative's stand-in configurations ``signoff/ccal_narrow_supply.toml``
and ``ccal_narrow_supply_grade2.toml``, at most two at a time, each in its
own folder (run 37). The derivative's configurations end in SIGNOFF OPEN,
with 27 checks passed at grade 1 and 25 at grade 2. Their only open items
are ``power``, ``ir`` and the logic power goal, which stop on the locked
macro power table and stand as tool rows in ``signoff/pending``. The
stand-in configurations pass both checks and the goal at both grades. The
configurations of 1.5 and the rehearsals are run by name.

2.7 Known limitations
---------------------

The limitations of 1.6 (section 3.6) stand for the 1.6 blocks, with the
following for the derivative.

* The derivative is not signed off. Sign-off's power and drop checks
  cannot take the locked macro power table on its memories, and only the
  stand-in configurations measure them.
* A fakeram7_256x32 is counted at 1.25 mW, half of the specification's
  figure for a 256 x 64, since the specification gives none for it.
* The whole-die DRC with the flow's deck finds on the derivative's GDS 17
  of the 18 rule classes that every routed layout of the flow carries and
  no other (run 38). None was fixed; M8.W.2 has 1,176 more markers than on
  the full size, which were not traced by location.
* The keep-out holds lane 3's coupler pair 12 um west of its lane, and the
  longest coupler read net is 29.9 um, against 18.1 um on the full size.
* The global route ends its first pass 1,787 tracks over the adjusted
  capacity, against 991 on the full size. No edge is short of tracks, and
  the router ends with no violation.
* The register mean insertion at FF is 115.2 ps, 7.3 ps above the centre
  of its window.
* Three scripts of the metal-only flow mishandle net names with brackets
  or ``$``, which no 1.6 change used. The derivative's rehearsal avoids
  them, and they are not fixed (run 36).

3 Release 1.6
=============

3.1 Release
-----------

Organettor-CCAL 1.6 lets the radio controller clear error flags by name,
as the block's first released metal-only change, on the full-size layout
of 1.4 and 1.5 and on the compact layout of 1.5. Two control packet
fields are added (interface, sections 3.2, 5 and 5.1):

=======  ==================  =======  ================================================
Bits     Field               Reset    Meaning
=======  ==================  =======  ================================================
45:42    ``error_clear``     --       Bit i at 1 clears error flag i at the edge at
                                      which the packet's values act
46       ``irq_clear_only``  0        At 1, ``sts_irq_clear`` clears ``sts_irq``
                                      alone and leaves every flag
=======  ==================  =======  ================================================

With bits 46:42 at 0 in every control packet the block is that of 1.5,
cycle for cycle. Releases 1.0 to 1.5 ignored these bits, so a source that
wrote anything there sees a change from 1.6 on. Release 1.6 is commit
568dc22. ``make signoff`` rebuilt both 1.5 layouts from an empty
build folder, checked each against its digests, made both changes and
signed them off in three configurations on that build (run 30). The
change is described in the specification, section 16.

3.2 Which views each chip takes again
-------------------------------------

Each chip keeps its abstract, which is byte-equal to 1.5's, and its pin
table, so neither floorplan changes. Both take the views listed below
again.

=============================  ===============================  ===============================
View                           Full size (chips of 1.4)         Compact (cost-reduced chip)
=============================  ===============================  ===============================
GDS, netlist, parasitics       ``build/ccal_clear/views/``      ``build/ccal_compact_clear/views/``
Timing models                  ``views/ccal_{ss,ff}_*.lib``      ``views/compact/ccal_{ss,ff}_*.lib``
Constraints                    ``views/ccal_*.sdc``             ``views/compact/ccal_*.sdc``
Chain description              ``views/ccal_chains.txt``        ``views/compact/ccal_chains.txt``
=============================  ===============================  ===============================

The models move in the checks of ``sts_irq_clear`` and the
clock-to-output of ``sts_error``, by up to a few tens of ps (integration
notes, section 11). The constraints differ only in the register that each
port budget is referred to, at the register mean as before. The chains
hold the same flops in the same order, and only the netlist's digest in
the description is new. The spare flops that the change takes were
already on the chains.

3.3 Spares and margins left
---------------------------

The two patched copies of the RTL differ only in the ``spare_used``
entries, since the two spare grids give different islands. The spares
that each change takes and those left are listed below (runs 27 and 28).

=====================  ===========================  ===========================
Figure                 Full size                    Compact
=====================  ===========================  ===========================
Spares taken           23 (2 flops, 21 gates)       25 (2 flops, 23 gates)
Islands                15, 19, 20, 23               11, 13, 14, 15, 19, 20, 23
Left                   78 flops, 158 NAND2, 147     78 flops, 157 NAND2, 146
                       NOR2, 75 INV, 80 AOI22, 79   NOR2, 75 INV, 80 AOI22, 79
                       OAI22, 40 each of XOR2,      OAI22, 40 each of XOR2,
                       XNOR2, buffer, hold cell     XNOR2, buffer, hold cell
Touched setup, SS      +94.3 ps (grade 1),          +30.6 ps
                       +20.4 ps (grade 2)
Touched hold, FF       +19.0 ps                     +17.2 ps
Cones, 0 ps bar        +20.4 ps at grade 2          +30.6 ps
=====================  ===========================  ===========================

The next change on the flags' clear has about 20 ps at grade 2 on the full
size. The path from ``sts_irq_clear`` to ``sts_irq`` took no new cell and
keeps 48.8 ps at grade 2.

3.4 Changes
-----------

* The metal-only flow takes the change's settings (``METAL_CHANGE``,
  ``eco/change_clear.mk`` or ``eco/change_rehearsal.mk``), and the change
  of 1.6 is made on each outline's own release build.
* The mapper keeps a named port path free of new cells, fixes changed
  registers together where one base cell feeds several, and gives late
  inputs to the synthesis of the cone on spare gates (specification,
  16.3).
* The bench of 1.6 predicts flags 0 and 1 from the beats that it sends
  and plays its cases inside four of the twelve runs; the 1.5 bench is
  also played on the change.
* ``make ir-estimate`` serves the compact outline from its own sign-off,
  and ``make ci`` runs its three groups side by side.

3.5 Sign-off
------------

``make signoff`` ran ``signoff/ccal_clear.toml``,
``signoff/ccal_clear_grade2.toml`` and ``signoff/ccal_compact_clear.toml``
on the changed layouts, each in its own folder, with every own check of
both outlines on its changed layout (run 30). The configurations of 1.5
and the rehearsals were not run in it; they are run by name.

3.6 Known limitations
---------------------

The limitations of 1.5 (section 4.5) stand, with the following changes.

* The cones keep 20.4 ps at grade 2 on the full size after the change,
  against the 40 ps bar of a base layout.
* The compact outline's change takes 25 spares over seven islands, at the
  top of the plan's range.
* A case that the mapper's random patterns do not reach is checked only
  by the bench on the changed netlist and by the equivalence checks; the
  compact's first mapping missed one and the bench found it (run 28).

4 Release 1.5
=============

4.1 Release
-----------

Organettor-CCAL 1.5 adds a compact derivative of the ``ccal`` hard macro
for the cost-reduced front end: the same RTL, function, ports, pin order,
spare islands and scan chains as 1.4 on a die of 193.59 x 129.06 um
(24,984.7 um2, 17 % less), signed off at grade 1 only. The full-size block
of 1.4 is unchanged: it rebuilds to the final DEF and netlist of 1.4 and
its views are those of 1.4. Release 1.5 is commit b3cee06. It was built by
``make signoff`` from an empty build folder, both outlines, and signed off
in its three configurations on that build (run 24). The derivative is
described in the specification, section 15.

4.2 Which views each chip takes
-------------------------------

The two outlines are listed below with the views that each chip takes.

=============================  ===============================  ===============================
Item                           Full size (chips of 1.4)         Compact (cost-reduced chip)
=============================  ===============================  ===============================
Die                            212.22 x 141.48 um               193.59 x 129.06 um
Abstract                       ``views/ccal.lef``, as 1.4       ``views/compact/ccal.lef``
Timing models                  ``views/ccal_{ss,ff}_*.lib``      ``views/compact/ccal_{ss,ff}_*.lib``
Constraints                    ``views/ccal_func.sdc`` (grade   ``views/compact/ccal_func.sdc``
                               1), ``ccal_func_grade2.sdc``      (grade 1), ``ccal_shift.sdc``
                               (grade 2), ``ccal_shift.sdc``
Chains                         ``views/ccal_chains.txt``        ``views/compact/ccal_chains.txt``
GDS, netlist, parasitics       ``build/ccal/views/``            ``build/ccal_compact/views/``
Pin table                      ``doc/pin_table.rst``            ``doc/pin_table_compact.rst``
=============================  ===============================  ===============================

A chip of 1.4 needs nothing new. The compact abstract keeps the full
size's edges, layers and pin order, spread over the shorter edges, the
same 32.67 um keep-out in the southeast corner and the same supply pins on
M9 at 10.8 um. The derivative's tree is its own: the registers' mean
clock insertion is 168.0 ps at SS and 110.0 ps at FF (170.5 and 112.2 ps
on the full size), and the chip's tree must be balanced to it. Its chains
hold the same flops in the same lengths (5 x 1,468, 3 x 1,467) in a new
order, so the scan patterns are generated from its own description.

The table below gives the derivative's figures at grade 1 against the
full size's (the SRAM figures are estimates, integration notes, section
6).

=========================================  ===========  ===========
Figure                                     Full size    Compact
=========================================  ===========  ===========
Setup slack, SS                            +89.7 ps     +18.1 ps
Hold slack, FF                             +7.9 ps      +9.1 ps
Logic power at the workload, SS            16.72 mW     16.13 mW
Sign-off total with the SRAMs              54.35 mW     53.75 mW
Static drop, VDD and VSS                   1.30, 1.33%  1.24, 1.78%
Placed logic cells, SLVT share             52,044,      50,326,
                                           15.2%        9.8%
=========================================  ===========  ===========

4.3 Changes
-----------

* One make variable, ``OUTLINE`` (``full`` or ``compact``), selects the
  outline's settings file for every stage, check, view and the metal-only
  flow, and each outline builds in its own folder.
* The compact floorplan was designed again: two arrangements were
  compared and the coupler pair stays on the south edge with
  ``u_corr`` beside it (specification, 15.2).
* The compact tree has the gates of small critical families on one leaf
  and a balance of gates, the buffers below them and leaves by threshold
  and drive (specification, 15.4).
* The own checks take each outline's figures from its settings file.
* The derivative has its own release digests, rehearsal patch and
  rehearsal sign-off configuration (specification, 15.6).
* The full-size flow gained changes that do not act on it: the Vt recovery
  gives back swapped cells beside a path that ended under its figure, and
  tree buffers move only to a strap wholly over their row piece. The
  full-size block rebuilds to the 1.4 digests.

4.4 Sign-off
------------

``make signoff`` built both outlines from an empty build folder and ran
``signoff/ccal.toml``, ``signoff/ccal_grade2.toml`` and
``signoff/ccal_compact.toml``, each in its own folder, with every own
check of both outlines (run 24). The figures are in the README and in
run 24.

4.5 Known limitations
---------------------

The limitations of 1.4 (section 5.6) stand for both outlines, with the
following for the derivative.

* Setup at SS is +18.1 ps, the Vt recovery's 20 ps on the flow's
  extraction; the critical families keep 18 to 36 ps.
* The static drop on VSS is 1.78 % of the 2 % limit, at a hold buffer
  near the row ends beside the capture pair.
* A lane's thirteen product and accumulator gates do not share a leaf
  with their launch, so that family's capture still arrives 25 ps before
  its launch with the shared path counted.
* The rehearsal of a metal-only change was made on the derivative's own
  grid; the full-size patch does not apply to it.

5 Release 1.4
=============

5.1 Release
-----------

Organettor-CCAL 1.4 is a new layout of the ``ccal`` hard macro from
synthesis that serves two speed grades: grade 1 at 1,228.8 MHz, as before,
and grade 2 at 1,351.68 MHz. The ports behave cycle for cycle as in 1.3,
and the outline, pins, pin order, supply straps, keep-out, macro places,
abstract and spare islands are those of 1.3, so a chip that holds the
abstract keeps its floorplan. Release 1.4 is commit a6813e5. It was
built by ``make signoff`` from an empty build folder and signed off at both
grades on that build, and the release runs of both sign-off configurations
and the continuous-integration run passed at that commit (run 19). The
changes are described in the specification, section 14.

5.2 Changes
-----------

* The constraints take the clock period from ``CCAL_PERIOD`` (grade 1 by
  default). The clock and the bound of one functional period on
  ``rst_n`` follow it; the port budgets, uncertainty, drivers and loads do
  not change.
* The layout is built at grade 2: synthesis and every repair time the
  design at 739.82 ps, and the Vt recovery keeps 20 ps on grade 2 timing.
  SLVT is 15.2 % of the logic cells (8.0 % in 1.3).
* The control, status and interrupt cones and the ``sts_*`` paths keep
  40 ps of setup at grade 2, so that a metal-only change of release 1.1's
  size closes at the faster grade.
* ``signoff/ccal_grade2.toml`` signs the layout off at grade 2 with its
  own design file, so that the bench and the power workload run at
  739.82 ps.
* The RTL, the bench and the spare islands are those of 1.3.

5.3 What the chip must take
---------------------------

The views are listed below against those of 1.3.

==========================  ========================  ===============================================
View                        Against 1.3               What the chip must do
==========================  ========================  ===============================================
``ccal.lef``                Byte-equal                Nothing
``ccal.gds``                New layout                Take the 1.4 GDS
``ccal.v``, ``ccal.spef``   New                       Take the 1.4 netlist and parasitics
``ccal_*.lib`` (4)          Written from the 1.4      Take the 1.4 models, which serve both grades
                            layout
``ccal_func.sdc``           Grade 1, port delays      Grade 1 chips take it
                            referenced to other
                            registers
``ccal_func_grade2.sdc``    New: grade 2, 739.82 ps   Grade 2 chips take it in place of
                            and its ``rst_n`` bound   ``ccal_func.sdc``
``ccal_shift.sdc``          ``rst_n`` bound of one    Take it for shift at either grade
                            grade 2 period
``ccal_chains.txt``         New order, same lengths   Generate the scan patterns again from the 1.4
                            (5 x 1,468, 3 x 1,467)    description
==========================  ========================  ===============================================

The timing models hold no period, so one SS and one FF model of each mode
serve both grades; the grade's constraints give the clock. The register
mean clock insertion delay, to which the chip's tree is balanced, is
170.5 ps at SS and 112.2 ps at FF at both grades, against 172.9 ps and
111.9 ps in 1.3 and inside the window of 10 ps around 166.2 ps and
107.9 ps. The tree has 881 SLVT buffers and 152 clock gates.

The table below gives the power at the workload, SS, functional mode, by
sign-off (the SRAM figures are estimates, integration notes, section 6).

=========================================  ========  ===========  ===========
Figure                                     1.3       1.4 grade 1  1.4 grade 2
=========================================  ========  ===========  ===========
Logic (sign-off total less the SRAMs)      15.84 mW  16.72 mW     18.27 mW
  clock tree                               2.52 mW   2.66 mW      2.90 mW
  registers                                5.52 mW   5.47 mW      5.98 mW
  combinational and buffers                7.80 mW   8.59 mW      9.38 mW
SRAMs, sign-off (Liberty clock energy and  37.63 mW  37.63 mW     39.62 mW
specification figures)
Sign-off total                             53.48 mW  54.35 mW     57.89 mW
=========================================  ========  ===========  ===========

Sign-off's static drop is 1.30 % on VDD and 1.33 % on VSS at grade 1 and
1.43 % and 1.45 % at grade 2, with the SRAMs at the specification's
figures for 1,228.8 MHz. With the SRAMs 10 % higher at grade 2 the drop is
at most 1.57 % and 1.60 % (an estimate, specification, section 14.5).

5.4 Slack kept for metal-only changes
-------------------------------------

The control, status and interrupt cones have 57.8 ps of setup at grade 2
and 131.8 ps at grade 1 on sign-off's extraction, worst on
``sts_irq_clear`` to ``irq_q``. The rest of the design has 15.8 ps at
grade 2. A metal-only change is made by the flow of the specification,
section 13.5, on the release rebuilt and checked against
``eco/release_1_4.sha256``, and is signed off at both grades
(``signoff/ccal_rehearsal.toml`` and ``signoff/ccal_rehearsal_grade2.toml``).
The rehearsal of 1.3's change on the 1.4 layout and its figures are in run
21: 19 spares, 40 nets rerouted, every other net byte-equal to the
release, no cell added, removed, moved or resized, SIGNOFF PASS at both
grades, and +74.1 ps of setup on the touched paths at grade 2.

5.5 Sign-off
------------

The clean ``make signoff`` at 6f241d5 (same build inputs as a6813e5) ran
both configurations side by side on one build, and every own check
passed. Its last lines::

    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  faults       13 of 13 items passed, 765 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ccal: 31 passed; not applicable: frozen, antenna, levels
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS ccal_grade2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a6813e5 ``signoff run ... --release`` passed for both configurations
on that build. Grade 1's goal ``logic_power_mw`` reads 16.723 mW (at most
17.4); grade 2's reads 18.269 mW (at most 19.1) with ``period_ns`` 0.73982.
The other figures are in the README and in run 19.

5.6 Known limitations
---------------------

The limitations of 1.3 (section 6.6) stand, with the following changes.

* Setup at grade 2 is +15.8 ps at SS; at grade 1 it is +89.7 ps. Hold at
  FF is +7.9 ps at both grades.
* No clock lever was kept: the tree builder put a root buffer of its own
  at the clk pin over each scripted root (run 18).
* The farthest register from a spare island is 24.2 um (22.8 um in 1.3).
* The SRAMs' power at grade 2 is not known; the drop is bounded with 10 %
  more than the specification's figures.
* The whole-die DRC markers of LIG.LISD.S.7 and V0.S.1 in the spare
  islands lie in the islands' tie cells, as on every tie cell (run 20).

6 Release 1.3
=============

6.1 Release
-----------

Organettor-CCAL 1.3 is a new layout of the ``ccal`` hard macro from
synthesis, which adds 40 islands of spare cells so that a later change can
reach the chip in metal alone, and the scripted flow that makes such a
change. The ports behave cycle for cycle as in 1.2, and the outline, pins,
pin order, supply straps, keep-out, macro places and abstract are those of
1.2, 1.1 and 1.0, so a chip that holds the abstract keeps its floorplan.
Release 1.3 is commit d7a1628. It was built and signed off by ``make
signoff`` from an empty build folder, and the release run of the sign-off
and the continuous-integration run passed at that commit (run 16). The
changes are described in the specification, section 13.

6.2 Changes
-----------

* 40 spare islands ``u_spare[0]`` to ``u_spare[39]``, 880 cells (1.7 % of
  the placed logic cells). Each holds two scan flops on the ungated clock
  tree, four NAND2 and four NOR2 (one of each at the larger drive), two
  inverters, two AOI22 (one larger), two OAI22, an XOR2, an XNOR2, an SLVT
  repair buffer, a hold delay cell and its own tie cells. Their inputs are
  tied and no output is read.
* The islands stand on a grid of 24 by 20 um clear of the macros, the
  keep-out and the sliced columns, two of them in the channel between the
  coupler stores. No register lies more than 22.8 um from an island.
* The scan chains take the 80 spare flops and are ordered within
  clock-gate subtrees, which cuts the hold buffers from 5,490 to 1,610.
* The Vt recovery keeps 40 ps of setup slack on the control, status and
  interrupt cones and the ``sts_*`` paths, and 20 ps elsewhere (10 ps in
  1.2). Clock-tree buffers stand within half a strap pitch of an M9 ground
  strap.

6.3 What the chip must take
---------------------------

=========================  ========================  ===============================================
View                       Against 1.2               What the chip must do
=========================  ========================  ===============================================
``ccal.lef``               Byte-equal                Nothing
``ccal.gds``               New layout                Take the 1.3 GDS
``ccal.v``, ``ccal.spef``  New                       Take the 1.3 netlist and parasitics
``ccal_*.lib`` (4)         Written from the 1.3      Take the 1.3 models
                           layout
``ccal_func.sdc``,         Port delays referenced    Take the 1.3 constraints
``ccal_shift.sdc``         to other registers
``ccal_chains.txt``        80 spare flops added and  Generate the scan patterns again from the 1.3
                           a new order; chains 0 to  description; 1.2 patterns do not fit
                           4 of 1,468, 5 to 7 of
                           1,467
=========================  ========================  ===============================================

The register mean clock insertion delay, to which the chip's tree is
balanced, is 172.9 ps at SS and 111.9 ps at FF, against 166.2 ps and
107.9 ps in 1.2 (window 10 ps). The chip's tree must be balanced again to
the 1.3 figures, or its flat timing must show the 6.7 ps (SS) and 4.0 ps
(FF) of difference met.

The table below gives the power at the workload, SS, functional mode, by
sign-off (the SRAM figures are estimates, integration notes, section 6).

=========================================  ========  ========
Figure                                     1.2       1.3
=========================================  ========  ========
Logic (sign-off total less the SRAMs)      15.92 mW  15.84 mW
  clock tree                               2.59 mW   2.52 mW
  registers                                5.42 mW   5.52 mW
  combinational and buffers                7.91 mW   7.80 mW
SRAMs, sign-off (Liberty clock energy and  37.63 mW  37.63 mW
specification figures)
Sign-off total                             53.55 mW  53.48 mW
Block with the SRAMs at the                32.92 mW  32.84 mW
specification's figures alone
=========================================  ========  ========

6.4 Metal-only changes
----------------------

A change after the chip's base layers are released is requested as a
change of the RTL (and of the interface document where the ports behave
differently). The block owner makes it by the flow of the specification,
section 13.5, on the release rebuilt and checked against
``eco/release_1_3.sha256``: the changed cones are mapped onto free spares
in place, and only wires and vias on M2 to M7 change, with every other
net's wiring byte-equal to the release. The chip then takes a new GDS,
netlist, parasitics and timing models, and a new chain description if a
spare flop is used; the abstract and the chain lengths stay.

The flow was rehearsed on the released layout with a change larger than
release 1.1's: a four-bit ``irq_sat_mask`` in control packet bits 41:38
with its load enable and reset, a mask on flag 3's interrupt, and a changed
``irq_q`` on the ``sts_irq`` path. It is not released. Its figures (run 17)
are listed below.

=====================================  ==============================================
Figure                                 Rehearsal
=====================================  ==============================================
Spares used                            19: 4 flops, 6 OAI22, 5 inverters, 2 NAND2x2,
                                       2 NOR2x2, from 7 islands
Nets rerouted, longest                 41; 90.8 um (a base net that gained loads),
                                       75.5 um for a new net
Other nets                             53,750 byte-equal to the release
Touched paths, flow's extraction       +116.5 ps setup (SS), +25.9 ps hold (FF)
Sign-off, ``signoff/ccal_rehearsal``   SIGNOFF PASS, 29 passed; frozen base layers,
                                       pins, pin order and outline: 0 cells added,
                                       removed, moved or resized
Setup, hold, logic power               +14.7 ps, +7.3 ps, 15.85 mW
Own checks                             bench, scan shift, reset and island-site
                                       check pass
=====================================  ==============================================

6.5 Sign-off
------------

The release run at d7a1628, on the build of the clean ``make signoff`` at
c819070 (same build inputs), ended as follows, with every own check of
``make signoff`` passing on that build::

    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        15 of 15 items passed, 45 s
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  slack        42 of 42 items passed, 164 s
    PASS  power        3 of 3 items passed, 511 s
    PASS  rtl          7 of 7 items passed, 620 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       13 of 13 items passed, 75 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ccal: 31 passed; not applicable: frozen, antenna, levels

The goal ``logic_power_mw`` (at most 17.4 mW) reads 15.844 mW. Setup is
+14.7 ps at SS and hold +7.3 ps at FF. The other figures are given in the
README and in run 16 (``runs/run16_release_1_3.rst``).

6.6 Known limitations
---------------------

The limitations of 1.2 (section 7.5) stand, with the following changes.

* Setup slack at SS is +14.7 ps (+17.7 ps in 1.2) and hold at FF +7.3 ps
  (+9.7 ps). The worst family loses its margin mostly in the gated tree
  before the Vt recovery (run 15).
* The register mean insertion is 6.7 ps over 1.2's at SS. A trial of the
  chain order came out 23.7 ps over, because the tree builder put the
  root buffer at the clock pin with a fanout of one; no setting holds the
  root's shape yet.
* Repair of a metal-only change can use only the spare buffers; a setup
  repair helps only in the island of the gate that it serves.
* The whole-die DRC of the flow's deck finds markers on the 1.3 GDS only
  in the rules found on 1.1; LIG.LISD.S.7 and V0.S.1 have more, many of
  them in the spare islands, and none was fixed (run 16).

7 Release 1.2
=============

7.1 Release
-----------

Organettor-CCAL 1.2 is a new layout of the ``ccal`` hard macro from
synthesis of a changed RTL, which cuts the block's logic power at the
workload from 20.55 mW to 15.92 mW (22.5 %) at the same frequency. The
ports behave cycle for cycle as in 1.1, and the outline, pins, pin order,
supply straps, keep-out, macro places and abstract are those of 1.1 and
1.0, so a chip that holds the 1.1 abstract keeps its floorplan. Release 1.2
is commit aa5823d. It was built and signed off by ``make signoff``
from an empty build folder, and the release run of the sign-off and the
continuous-integration run passed at that commit (run 14). The changes are
described in the specification, section 12.

7.2 Changes
-----------

* 152 clock gates in place of 82. The lanes' product pipeline and read
  registers, the reciprocal's Newton stages, the normal-equation unit's and
  the correlator's stage registers, and the solver's rows, queue entries
  and pipeline registers each take their own gate, whose enable is the
  register's own write or valid condition with the internal reset. The
  SRAM clocks are not gated. Registers clocked at every edge fell from
  3,400 to 756.
* A flow stage after the routed repair round swaps SLVT cells with setup
  slack to spare to LVT (1,487 cells). SLVT is 7.1 % of the logic cells
  (10.9 % in 1.1).
* The solver's row registers are registers of their own in each row, so
  their names changed (``u_solver.gen_row[r].e_row_q`` for
  ``u_solver.e_row[r]``, and so on). The sliced operand and accumulator
  registers of the lanes keep their names, and the slicing script is
  unchanged.

7.3 What the chip must take
---------------------------

=========================  ========================  ===============================================
View                       Against 1.1               What the chip must do
=========================  ========================  ===============================================
``ccal.lef``               Byte-equal                Nothing
``ccal.gds``               New layout                Take the 1.2 GDS
``ccal.v``, ``ccal.spef``  New                       Take the 1.2 netlist and parasitics
``ccal_*.lib`` (4)         Written from the 1.2      Take the 1.2 models
                           layout
``ccal_func.sdc``,         Port delays referenced    Take the 1.2 constraints
``ccal_shift.sdc``         to other registers
``ccal_chains.txt``        New order of the flops;   Generate the scan patterns again from the 1.2
                           chains 0 to 4 of 1,458,   description; 1.1 patterns do not fit
                           5 to 7 of 1,457
=========================  ========================  ===============================================

The register mean clock insertion delay, to which the chip's tree is
balanced, is 166.2 ps at SS and 107.9 ps at FF, against 167.1 ps and
110.2 ps in 1.1 (window 10 ps). Register skew is 25.6 ps at SS (27.4 ps in
1.1).

The table below gives the power at the workload, SS, functional mode, by
sign-off (the SRAM figures are estimates, integration notes, section 6).

=========================================  ========  ========
Figure                                     1.1       1.2
=========================================  ========  ========
Logic (sign-off total less the SRAMs)      20.55 mW  15.92 mW
  clock tree                               3.30 mW   2.59 mW
  registers                                8.62 mW   5.42 mW
  combinational and buffers                8.62 mW   7.91 mW
SRAMs, sign-off (Liberty clock energy and  37.63 mW  37.63 mW
specification figures)
Sign-off total                             58.18 mW  53.55 mW
Block with the SRAMs at the                37.55 mW  32.92 mW
specification's figures alone
=========================================  ========  ========

7.4 Sign-off
------------

The release run at aa5823d, on the build of the clean ``make signoff`` at
e8a5fd1 (same build inputs), ended as follows, with every own check of
``make signoff`` passing on that build::

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        15 of 15 items passed, 57 s
    PASS  equiv        6 of 6 items passed, 229 s
    PASS  slack        42 of 42 items passed, 278 s
    PASS  power        3 of 3 items passed, 673 s
    PASS  rtl          7 of 7 items passed, 718 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       12 of 12 items passed, 76 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ccal: 31 passed; not applicable: frozen, antenna, levels

The goal ``logic_power_mw`` (at most 17.4 mW) reads 15.921 mW. Setup is
+17.7 ps at SS and hold +9.7 ps at FF. The other figures are given in the
README and in run 14 (``runs/run14_release_1_2.rst``).

7.5 Known limitations
---------------------

The limitations of 1.1 (section 8.6) stand, with the following changes.

* Setup slack at SS is +17.7 ps (+28.6 ps in 1.1), because the Vt recovery
  spends the slack above 10 ps on paths through swapped cells. Hold at FF
  is +9.7 ps (+9.1 ps in 1.1).
* Launch and capture registers of the critical path families are gated
  together, but their skew is still 30 to 35 ps with the OCV derates, about
  as in 1.1 (run 13).
* Mutant 5 of sign-off's draw holds a gate open and is caught only by the
  gate monitor (``make gating-sim``), not by the bench. Mutants 96, 104 and
  108 survive as before (``tb/README.rst``).

8 Release 1.1
=============

8.1 Release
-----------

Organettor-CCAL 1.1 adds one control field, ``irq_error_mask``, to the
routed ``ccal`` hard macro of release 1.0, made as a functional ECO on the
1.0 layout. The outline, pins, pin order, supply straps, floorplan and
abstract are those of 1.0, so a chip that holds the 1.0 abstract takes 1.1
without a change of floorplan. Release 1.1 is commit 60d72c0. Its layout and views
were built and signed off by ``make signoff`` from an empty build folder at
commit 17d44b9, which has the same build inputs, and the release run of the
sign-off and the continuous-integration run passed at 60d72c0 (run 11). The ports are defined
in the Organettor-CCAL interface document, and the ECO in the
specification, section 11.

8.2 Change at the ports
-----------------------

Control packet bits 37:34 are ``irq_error_mask`` (reset 4'b0000). Bit i at 1
keeps a rise of error flag i from setting ``sts_irq``. The flag is still set
and held, and ``irq_error_en`` and the done interrupt act as before
(interface, sections 3.2, 5 and 5.1). Release 1.0 ignored these bits. A
source that leaves them at 0 sees the block of 1.0, cycle for cycle. A
source that wrote anything else there now masks those flags' interrupts,
and must write 0 to keep the 1.0 behaviour.

8.3 ECO
-------

The 1.0 layout is rebuilt from its frozen RTL and scripts and must match
the digests of release 1.0's final DEF and netlist. The patched RTL is
synthesized again, and the fan-in cones of the four new mask registers and
of the interrupt register are copied into the routed layout (specification,
section 11). Sign-off's preservation check against the rebuilt base gives
the counts below.

===========================  =====  ===============================================
Figure                       Count  Note
===========================  =====  ===============================================
Cells added                  144    4 mask registers and 140 cells of their cones
                                    and the interrupt register's cone
Cells removed                11     The old interrupt cone, left without a load
Cells resized                0
Cells moved                  0      Sliced registers on their sites, keep-out empty
Nets rerouted                288    The patch's nets and the neighbours that the
                                    router moved for them
===========================  =====  ===============================================

Each mask register joins a different chain among 1 to 7, so chains 0 to 4
now hold 1,458 flops and chains 5 to 7 hold 1,457.

8.4 Hand-off views
------------------

The views of 1.1 are built and checked as those of 1.0 (section 9.2). The
table below says which changed.

=========================  ========================  ===============================================
View                       Against 1.0               What the chip must do
=========================  ========================  ===============================================
``ccal.lef``               Byte-equal                Nothing
``ccal.gds``               4 registers, 140 cells,   Take the 1.1 GDS
                           288 nets changed
``ccal.v``, ``ccal.spef``  Changed                   Take the 1.1 netlist and parasitics
``ccal_*.lib`` (4)         Written from the 1.1      Take the 1.1 models
                           layout
``ccal_func.sdc``,         Port delays referenced    Take the 1.1 constraints
``ccal_shift.sdc``         to another register
``ccal_chains.txt``        Chains 1 to 4 one flop    Generate the scan patterns from the 1.1
                           longer and no longer      description; 1.0 patterns do not fit
                           inverting
=========================  ========================  ===============================================

8.5 Sign-off
------------

The sign-off of release 1.1 reads the ECO layout, the resynthesized netlist
and the patched RTL, with a preservation check against the rebuilt 1.0
layout. The release run at 60d72c0 ended as follows, with every own check
of ``make signoff`` passing on the same build::

    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  bench        15 of 15 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  frozen       6 of 6 items passed, 172 s
    PASS  rtl          7 of 7 items passed, 574 s
    PASS  faults       12 of 12 items passed, 672 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ccal: 32 passed; not applicable: antenna, levels

Setup (+28.6 ps at SS) and hold (+9.1 ps at FF, +27.0 ps at SS) equal those
of 1.0. The other figures of both releases are given in the README and in
run 11 (``runs/run11_release_1_1.rst``).

8.6 Known limitations
---------------------

The limitations of 1.0 (section 9.4) stand, with the following changes.

* The flow's KLayout deck was run over the whole die section by section,
  every section to its end, on the GDS of both releases (run 10). Its
  markers lie in the rule classes explained in run 6 (deck errors, the
  supply stacks' via arrays, tip and parallel-run rules that the
  technology LEF does not give the router, kit cells), and none was fixed.
* The bench predicts flags 2 and 3 and their interrupts edge by edge, but
  takes flags 0 and 1 from the block and checks only their interrupts.
* No mutant of sign-off's draw falls in the mask logic. 21 mutants made by
  hand there all fail a mask run.
* The sign-off power of 58.18 mW counts the SRAMs about twice. The block's
  power with the SRAMs at the specification's figures alone is 37.55 mW
  (integration notes, section 6).

9 Release 1.0
=============

9.1 Release
-----------

Organettor-CCAL 1.0 is the routed ``ccal`` hard macro, released at commit
a3945e0. It contains the RTL as frozen at commit 3352733 (LANES = 4,
outline 212.22 x 141.48 um), the layout built from that RTL, and the
hand-off views of the layout. At that commit the layout was built and
signed off by ``make signoff`` from an empty build folder (run 9), and the
release run of the sign-off passed on the same build. Its figures equal
those recorded by run 8. The ports are defined in the
Organettor-CCAL interface document, and the block's placement, timing,
reset and power in the Organettor-CCAL integration notes.

9.2 Hand-off views
------------------

``make views`` writes the views into ``build/ccal/views/``, and ``make
chains`` adds the scan chain description. Each view and the project's
check that holds it are listed below.

=========================  ===========================================  ======================================
File                       Contents                                     Check
=========================  ===========================================  ======================================
``ccal.gds``               Layout, SRAMs as empty cells                 ``make check-floorplan`` (placed and
                                                                        final layout: keep-out, pins, macros,
                                                                        chains, bit slices)
``ccal.lef``               Abstract: outline, pins, M9 supply straps,   ``make check-lef``
                           obstructions, keep-out free below M8
``ccal_ss_func.lib``,      Timing models at SS and FF, functional and   ``make check-models``
``ccal_ss_shift.lib``,     shift modes
``ccal_ff_func.lib``,
``ccal_ff_shift.lib``
``ccal.v``                 Scan-inserted final netlist                  ``make scan-sim-final``,
                                                                        ``make equiv-final``
``ccal_chains.txt``        Scan chain description                       ``make check-chains``
``ccal.spef``              Parasitics of the final layout               ``make clock-tree`` (insertion delay
                                                                        and skew at SS and FF)
``ccal_func.sdc``,         Constraints of each mode                     Sign-off run
``ccal_shift.sdc``
=========================  ===========================================  ======================================

``make reset-sim`` holds the reset behaviour of the interface document
(section 6) in both release orders of the reset synchronizer. The pin
positions and supply straps of the abstract are tabled in the
Organettor-CCAL pin table.

The abstract, the four timing models, both constraints files and the chain
description are committed under ``views/``, and sign-off holds each
committed copy to the one just built (Liberty within 1%).

9.3 Sign-off
------------

Run 9 ended as follows, with every own check of the target passing on
the final layout, netlist and views::

    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  faults       11 of 11 items passed, 691 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ccal: 31 passed; not applicable: frozen, antenna, levels

The release run of the sign-off on the same build::

    PASS  faults       11 of 11 items passed, 717 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ccal: 31 passed; not applicable: frozen, antenna, levels

The main figures of run 9 are given below.

=================================  ==================  ================================================
Figure                             Limit               Run 9
=================================  ==================  ================================================
Setup slack, SS 0.63 V 100 C       >= 0 at 813.8 ps    +28.6 ps, TNS 0
Hold slack, FF                     >= 0                +9.1 ps (scan shift paths)
Hold slack, SS                     >= 0                +27.1 ps
Shift mode at 10 ns                >= 0                +90.2 ps setup (SS), +9.1 ps hold (FF)
Instances                          100,000             49,638 synthesized, 55,918 placed
Utilization                        54% at the start    57.7% final
SLVT share of logic cells          <= 35%              10.9%
Throughput at LANES = 4            <= 480 cycles       434 cycles a solve
Static IR drop per rail            <= 2%               1.53% (estimate)
Power, workload at SS              none                58.2 mW (estimate)
DRC, LVS, routing                  clean               clean on sign-off's 66 windows
Clock insertion, SS                none                153.2 to 180.6 ps, skew 27.5 ps
Clock insertion, FF                none                98.2 to 120.8 ps, skew 22.6 ps
Scan chains                        8                   1,457 or 1,458 flops each
Coverage, lines and branches       90%                 99.2% and 97.0%
Mutants caught, all and control    26/30, 14/20        29/30, 17/20
Fault entries caught               each                11 of 11
=================================  ==================  ================================================

9.4 Known limitations
---------------------

The following items are open in 1.0.

* The flow's KLayout deck run over the whole die reports markers from M4
  up, in rule classes that sign-off counts as stock: errors of the deck
  itself, the via arrays of the supply stacks, and tip and parallel-run
  rules on M4 and M5 that the platform's technology LEF does not pass to
  the router. None of them was fixed, and the front-end and V0 to M3 rules
  did not complete over the whole die. The verdict is that of sign-off's
  deck, which covers 66 of the die's 330 windows a run.
* Hold at FF is +9.1 ps, set by scan shift paths. The hold round on the
  routed layout holds every end to 10 ps by the flow's extraction, and
  sign-off reads up to 0.9 ps less.
* Mutants 4 and 104 survive the bench, and the equivalence checker reached
  no verdict on either within 900 s.
* The timing models ask up to 14 ps (SS) and 8 ps (FF) more hold of
  ``s_axis_tdata`` than the block needs, because the timer that writes
  them lowers the delay of a cell whose two inputs switch together.
* The SRAMs have typical timing views only and no layout. Power and IR
  drop are therefore estimates, and the SRAMs are black boxes at DRC and
  LVS.
* The equivalence proof of the netlist to the RTL lets an unknown of the
  RTL take any value, because about 10,000 datapath registers have no
  reset. With unknowns held free, the proof did not finish within
  15 minutes.
* The design has one level, so sign-off's timing of a hierarchy
  flattened across its levels does not apply to it.
