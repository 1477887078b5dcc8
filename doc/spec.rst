.. ----------------------------------------------------------------------
.. spec.rst    Specification of the ccal calibrator block
.. ----------------------------------------------------------------------

================================
Organettor-CCAL specification
================================

1 Design
========

Organettor-CCAL is the coupler-network de-embedding calibrator of the 64T64R
digital front end. It is one flat ASAP7 hard macro, level ``ccal``, clocked by
``clk`` at 1,228.8 MHz (813.8 ps), ten times the 122.88 Msps sample rate. A
calibration pass solves 16 groups of four antenna chains over eight subbands,
which is 128 solves. Each solve estimates eight complex responses (four
transmit, four receive) from sixteen switched coupler paths by least squares.

For one group and subband, the coupler matrix C (16 paths by 8 unknowns) is
read from the active coupler store. Each row p is scaled by that path's
reference correlation r(p), giving a(p, k) = C(p, k) r(p). The normal equations
G = A^H A and b = A^H y are accumulated, where y(p) is the loopback
correlation of path p. G and b are rounded to 18-bit mantissas with one block
exponent, factorized as G = L D L^H, and solved by forward and back
substitution. The eight responses leave on ``m_axis`` as 24-bit I and Q. The
ports, packets and results are defined in the Organettor-CCAL interface
document; this document defines the arithmetic, the schedule and the
implementation.

2 Units
=======

The block has five functional units, the shared lanes and reciprocal, and the
wrappers. The units, their planned sizes and their sizes in the first
synthesis are listed below. The netlist is flat, so each gate is counted with
the unit of the registers that it feeds, and those counts are estimates.

==================  =====================  ========================================  =======  ===========
Unit                Module                 Job                                       Planned  Synthesized
==================  =====================  ========================================  =======  ===========
Ingest              ``ccal_ingest``        Packet parsing, sets, stores, control     2,500    731
Correlator          ``ccal_corr``          Pilot despreading of both captures        1,500    2,661
Normal-equation     ``ccal_neq``           Row scaling, Gram accumulation, drain     4,000    3,991
Lanes               ``ccal_lane``          Complex 18 x 18 multiply-accumulate       26,000   28,741
Reciprocal          ``ccal_recip``         Pivot reciprocal and pivot test           6,000    1,748
Solver              ``ccal_solver``        LDL^H, substitutions, results             (above)  8,360
Output              ``ccal_output``        Result buffer and ``m_axis``              1,000    2,118
Status              ``ccal_status``        Flags, group, interrupt                   (above)  about 530
Wrappers            ``ccal_sram_*``,       Kit macros, clock gate, reset             
                    ``ccal_clock_gate``,   synchronizer
                    ``ccal_reset_sync``
Total                                                                                about    48,887
                                                                                     50,000
==================  =====================  ========================================  =======  ===========

``LANES`` is the size parameter of ``ccal``, 4 in this build (3 to 5 are
accepted). Each lane holds ceil(44 / LANES) Gram accumulators and one for the
solver.

3 Memories
==========

The six SRAMs are single-port macros with one read or one write per cycle and
read data registered one cycle after the address. Every reader registers the
read data in the cycle after its read. They are listed below.

=================  ===================  =======  ==================================================
Instance           Macro                Words    Contents
=================  ===================  =======  ==================================================
``u_cap0``         fakeram_256x64       256x64   A capture (reference or loopback)
``u_cap1``         fakeram_256x64       256x64   A capture (the other one of the set)
``u_cpl0``         fakeram_256x128      256x128  A coupler matrix
``u_cpl1``         fakeram_256x128      256x128  A coupler matrix
``u_corr``         fakeram_256x64       256x64   y(p, s) at words 0 to 127, r(p, s) at 128 to 255
``u_ws``           fakeram7_128x64      128x64   Two halves of 64 words for G, b and the factors
=================  ===================  =======  ==================================================

Correlation words are indexed 16 s + p. A workspace half holds the upper
triangle of G at words 0 to 35 (row j, column k >= j, at
8 j - j (j - 1) / 2 + k - j), b at words 36 to 43, and the solver's factors in
place of G. A workspace word holds the real part at bits 17:0 and the
imaginary part at bits 35:18.

The platform's simulation models of these macros OR each write into the
stored word, drive unknown data while the chip enable is low, and are missing
for fakeram7_128x64. The project's own models, in ``rtl/models``, replace the
word on a write and hold the read data otherwise.

4 Arithmetic
============

4.1 Notation
------------

All values are two's complement integers. For a complex value the operations
apply to the real and imaginary parts separately. rnd(v, n) is v / 2^n rounded
to the nearest integer, ties to even; rnd(v, 0) = v. satN(v) limits v to
[-2^(N-1), 2^(N-1) - 1]. A complex product is
(a + jb)(c + jd) = (ac - bd) + j(ad + bc), computed exactly, and conj(a + jb) =
a - jb.

4.2 Pilot and correlation
-------------------------

The pilot sequence comes from a 9-bit shift register s, loaded with the set's
``pilot_seed`` at the start of each capture. Each step outputs s[8] and then
sets s to {s[7:0], s[8] xor s[4]}. Tone t of a capture (t = 0 to 511 in
payload order) takes two steps: the first output gives the real part of the
pilot and the second its imaginary part, -1 for a 1 and +1 for a 0. A seed of
zero gives a pilot of 1 + j on every tone.

The correlation of path p in subband s is the sum over the four tones of
x conj(P), where x is the captured tone and P the pilot:
c = sum (x_i P_i + x_q P_q) + j sum (x_q P_i - x_i P_q). The reference capture
gives r(p, s) and the loopback capture y(p, s).

Each part of x conj(P) lies within [-65,536, 65,536], so a correlation lies
within [-262,144, 262,144] and is stored exactly at 20 bits. Four tones of
-1 - 1j (-32,768 - 32,768j) under a pilot of -1 - 1j give 262,144 + 0j, which
needs the 20th bit.

4.3 Row scaling
---------------

For each path p of subband s:

* r18 = rnd(r(p, s), 2) and y18 = rnd(y(p, s), 2). Both lie within
  [-65,536, 65,536].
* a(p, k) = rnd(C(p, k) r18, 15) for k = 0 to 7.

The magnitude of C is at most 32,768 sqrt(2) and that of r18 at most
65,536.5, so each part of a(p, k) is at most 92,683 in magnitude and fits 18
bits without saturation.

4.4 Normal equations
--------------------

G(j, k) = sum over p of conj(a(p, j)) a(p, k) for 0 <= j <= k <= 7 (36 entries)
and b(j) = sum over p of conj(a(p, j)) y18(p) (8 entries), accumulated exactly
in 40-bit registers. Each part of a term is at most the product of the
magnitudes of a(p, j) and a(p, k), and a magnitude is at most
2^15 sqrt(2) x 2^16 / 2^15 = 2^16.5, so a term is at most 2^33 and the sum of
16 terms at most 2^37. No 40-bit accumulator overflows for any
Q1.15 input. The lane accumulates ar br - ai bi and ar bi + ai br in one sum
each, whose partial sums are bounded by the same figure.

4.5 Block exponent
------------------

M is the largest magnitude of the real and imaginary parts of the 36 G entries
and 8 b entries. The block exponent e is the smallest e >= 0 with
rnd(M, e) <= 65,535, so that a largest value that rounds up moves to the next
exponent and never wraps. The rounded system is G18 = rnd(G, e) and
b18 = rnd(b, e). Since rnd is odd-symmetric, every part of G18 and b18 then lies
within [-65,535, 65,535].

The limit keeps one bit of headroom below the 18-bit range, because the
forward substitution's z = D L^H x is not bounded by b. With the full range,
about 0.6% of well-conditioned random solves with responses slightly above 1
saturated z (group 3, subband 3 of the bench's control case reached -131,072
with every pivot above 25,000). The exponent scales G and b alike and cancels in
the solution, so it is not sent. The entries below the diagonal are
G18(i, j) = conj(G18(j, i)).

4.6 Factorization and pivots
----------------------------

For each column j = 0 to 7, in order:

* For i = j to 7:
  E(i, j) = sat18(rnd(G18(i, j) 2^15 - sum over k < j of
  E(i, k) conj(L(j, k)), 15)).
* The pivot is d(j) = real part of E(j, j). Its imaginary part is dropped.
* The pivot is flagged if d(j) < 8, or if d(j) 2^m < real part of G18(j, j),
  where m is the set's ``pivot_shift``.
* The reciprocal (section 4.7) gives R(j) and the shift n(j) from d(j), or
  from d = 1 if the pivot is flagged.
* For i = j + 1 to 7: L(i, j) = sat18(rnd(E(i, j) R(j), n(j))).

E is in the integer scale of G18 and L is Q2.15. A flagged pivot therefore
leaves its column scaled by the largest reciprocal, and the result tag says so.

The floor of 8 covers the singular case in which the last pivot is a residue
of rounding. Each entry of G18 carries up to 0.5 LSB of rounding error in each
part, so the error matrix has a spectral norm of at most 8 x 0.5 sqrt(2) = 5.7
LSB, and a pivot of a singular, well-conditioned G18 stays below that. The
floor is the next power of two. A test of the relative threshold alone misses
a singular G whose dependent column is weak, because 2^-m G(j, j) can then
fall below one LSB.

Neither test is complete. When the leading columns are themselves poorly
conditioned, the residue of a singular G is magnified, and the rounding of E
and L adds its own error. Of 3,000 singular draws with seven live paths
(``few_live_paths`` of the case generator, seeds 100,000 to 102,999), 73 left
no flag at m = 10, with last pivots up to 2^-6.5 of their diagonal (d(7) = 214
against G18(7, 7) = 19,310), and none at m = 6. Of 3,000 well-conditioned
draws (``realistic``, seeds 5,000 to 7,999) the smallest pivot was 2^-2.9 of
its diagonal, so m = 6 flags none of them. The reset value of m is therefore
6. A controller that accepts poorer conditioning lowers the margin knowingly.

4.7 Reciprocal
--------------

For a pivot d >= 1 with bit length b (the position of its leading one plus one):

* dn = d 2^(17 - b), so 2^16 <= dn < 2^17.
* The seed index is i = dn[15:9] and the seed is
  x0 = T(i) 2^9 with T(i) = floor(2^16 / (257 + 2 i) + 1/2), a 7-bit table
  of 8-bit entries.
* Two truncated Newton-Raphson steps, each computing p = floor(dn x / 2^16),
  then x = floor(x (2^18 - p) / 2^17).
* R = min(x2, 131,071) and n = b + 1.

R approximates 2^(16 + b) / d, so E R / 2^n approximates E 2^15 / d. For a
flagged pivot the same steps run on d = 1 and give R = 131,071 and n = 2.

4.8 Substitution and results
----------------------------

Forward substitution, for i = 0 to 7:
z(i) = sat18(rnd(b18(i) 2^15 - sum over k < i of L(i, k) z(k), 15)).

Diagonal scaling, for i = 0 to 7: w(i) = sat18(rnd(z(i) R(i), n(i))), Q2.15.

Back substitution, for i = 7 down to 0, with
A(i) = w(i) 2^15 - sum over k > i of conj(L(k, i)) x(k):
x(i) = sat18(rnd(A(i), 15)) in Q2.15 for later rows, and the result is
sat24(rnd(A(i), 9)) in Q3.21.

Every accumulation above is a sum of at most 8 terms of 18 x 18-bit complex
products and one 33-bit start value, which stays within 40 bits.

The tag flags of section 4 of the interface document are: any pivot of the
solve flagged, the pivot d(k) flagged, the result's I or Q part saturated, any
E or L saturated, and any z, w or x saturated.

5 Schedule and throughput
=========================

5.1 Work per solve
------------------

The normal-equation unit runs one solve ahead of the solver. For each path it
issues 8 scaling products (2 cycles on four lanes) and 44 accumulations
(11 cycles), then scans the accumulators for the block exponent, mostly in
the shadow of the last path, and drains G18 and b18 to the workspace in 44
writes. The next solve's reads and scaling overlap the drain. When the
exponent found from the OR of the magnitudes is one too small, the drain
sees a part that rounds to 2^16 and runs again with e + 1.

The solver makes at most one workspace access and issues at most one lane
operation a cycle. It stores each row of L in place of the row of E that
made it, and keeps d, R, n, z and x in registers. Its 176 complex products
go to lanes 0 and 1 and take priority over the normal-equation unit, which
waits for that cycle.

The budget per solve at LANES = 4 and the figures measured on the RTL are
given below. The unit figures come from the units' own test runs with no
stalls, the sustained figure from the bench's workload run.

=============================================  ============  ==================
Item                                           Budget        Measured
=============================================  ============  ==================
Normal-equation unit alone                     about 210     258 (304 with a
                                                             second drain)
Solver alone, from hand-over to release        400 or less   289
Solver lane operations                                       176
Solver workspace accesses                                    202
Diagonal to reciprocal at the lanes            20 or less    18
Average per solve, sustained                   480 or less   434
=============================================  ============  ==================

5.2 Group boundary
------------------

The correlator reads both capture buffers in parallel, one word of each a
cycle, and writes y and r into the correlation store at one word a cycle. It
writes subband s of group g + 1 as soon as the normal-equation unit has read
subband s of group g for the last time, so the correlation of a new group
overlaps the last solves of the group before it. The normal-equation unit
starts a group once the correlator has written all of it.

5.3 Reciprocal loop
-------------------

The path from a diagonal's last accumulate to its reciprocal, back at the
lane operand registers, takes at most 20 cycles. An RTL assertion in the
solver measures it on every pivot of every run.

5.4 Solver pace after a stall
-----------------------------

The solver wins every lane slot and every workspace access, so its schedule
from hand-over to release depends neither on the data nor on the
normal-equation unit. It sets the pace of the results where the next Gram
matrix is already drained, as after a long stall of the result stream. With
two solves in the output buffer, a third held by the solver and the Gram
matrix of the fourth in the workspace, the time from the first edge with
``m_axis_tready`` high to the first beat of the fourth solve, while
``m_axis_tready`` stays high, is built up as listed below.

==============================================  ======
Step                                            Cycles
==============================================  ======
Eight transfers give the solver's results room  8
The solver passes its results on and is freed   2
Solver, from hand-over to release               289
Bound on the first beat of the fourth solve     300
==============================================  ======

The first result of a solve reaches the port before the solver's release,
so the bound holds with the margin of the sum. The RTL gives 292 cycles.

The stall must last until the fourth Gram matrix is drained. The longest case
is a set that holds all four solves and is not yet correlated when the stall
begins, so the stall is counted from the later of its first edge and the
transfer of the last loopback beat of the set that holds the fourth solve.
From there the correlator takes the set and correlates it, the normal-equation
unit makes its first pass with the solver idle, and three more passes follow
at the sustained pace (559, 480 and 448 cycles a pass at ``LANES`` of 3, 4 and
5), in which the solver's lane operations take priority. Every pass is counted
with a second drain. Where earlier sets hold some of the four solves, their
remaining passes take the place of the correlation and the first pass, and
take less time. The steps, measured on the RTL with a second drain in every
solve, are listed below for each accepted ``LANES``.

==============================================  =========  =========  =========
Step                                            LANES = 3  LANES = 4  LANES = 5
==============================================  =========  =========  =========
Correlator takes the set                        2          2          2
Correlation, up to the first pass               296        296        296
First pass, up to the hand-over to the solver   395        315        283
Three passes at the sustained pace              1,677      1,440      1,344
Stall that the bound needs                      2,370      2,053      1,925
==============================================  =========  =========  =========

Over stalls begun at every 29th edge from the reset, with three sets whose
every solve drains twice, 300 cycles needed a stall of at most 2,355, 2,038
and 1,911 cycles, the most where the stall began before the first set was
correlated. With sets of realistic data, which drain once, they needed at
most 2,171, 1,854 and 1,727 cycles.

6 Clocking and reset
====================

6.1 Clock and modes
-------------------

There is one clock, ``clk``. The modes are listed below.

=========  ========  =========  ===========================================
Mode       Period    scan_en    Use
=========  ========  =========  ===========================================
func       813.8 ps  0          Normal operation
shift      10 ns     1          Scan shift through 8 chains
=========  ========  =========  ===========================================

Setup uncertainty is 25 ps and hold uncertainty 8 ps in both modes. Timing is
signed off at SS 0.63 V 100 C and at FF, with 5% OCV derates, and 10% on the
SRAMs, whose views are typical only.

6.2 Reset
---------

``rst_n`` is synchronized in ``ccal_reset_sync`` by three ordinary
flip-flops in a row, none with an asynchronous set or clear. The first
samples ``rst_n``, inverted, and the second is the port hold. The internal
reset is the AND of the second and the third, so it rises one edge after the
port hold and falls with it. With E the first rising edge that samples
``rst_n`` low, the port hold is high after E + 1 and the internal reset after
E + 2.

The port hold clears the ingest's ready register and the output's valid
register, which drive ``s_axis_tready`` and ``m_axis_tvalid`` directly, so
both are low after E + 2, and the logic behind them takes the reset first at
E + 3. The port hold leads because the handshakes are registers, which close a
port one edge after the port hold rises. Each port is therefore closed at
E + 3, the first edge at which the logic behind it takes the reset, and every
transfer (the last at E + 2) meets logic that is not in reset. A beat taken at
E to E + 2 is then dropped by the reset, as every set in progress is.
``rst_n`` reaches only the first flip-flop's D input, so no asynchronous path
runs from it to a port, and both handshakes are timed as register outputs.

Every control register takes the internal reset as a synchronous reset,
because no ASAP7 scan flip-flop has an asynchronous reset. The internal reset
is ORed into the enable of every clock gate, because a gated register would
not otherwise clock its reset in. Datapath registers whose contents are
always written before they are read take no reset. A store may take one write
at E + 3, of a beat taken before the reset, and takes none at a later edge
until the internal reset falls.

The minimum reset length is set by the registers that must take the reset at
an edge. A gated register takes the reset within 2 edges of internal reset,
because its gate's latch passes the internal reset in the low phase after it
rises and the register clocks at the next edge. Every handshake and pipeline
valid bit is a reset register, so nothing longer must be cleared. With L edges
that sample ``rst_n`` low, the internal reset is high at L - 1 edges (E + 3 to
E + L + 1). The block requires L of 8 or more, so 7 edges of internal reset,
which leaves margin for the asynchronous edge and for the simulator's random
start state.

On release, with R = E + L the first edge that samples ``rst_n`` high, the
port hold and the internal reset fall together after R + 1, so the logic acts
from R + 2 and ``s_axis_tready`` can rise after R + 2. Because ``rst_n`` is
asynchronous, E and R are each the first or the second edge after its fall and
its rise.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a 3:2 rectangle, wider than tall, sized at the first
synthesis so that standard cells with scan flops and the six macros fill 54%
of the core less the keep-out. The derivation is given below, from the first
synthesis of the full RTL at LANES = 4.

=======================================  ==============
Item                                     Value
=======================================  ==============
Standard cells after synthesis           7,530.8 um2
Scan flops in place of plain flops       +849.9 um2
Six macros (LEF outlines)                5,276.8 um2
Sum                                      13,657.5 um2
Core less keep-out at 54%                25,292 um2
=======================================  ==============

With a core of height H and width 1.5 H + 5.4 um (the die is 3:2 and has a
5.4 um margin on each side for the supply ring), the core less the keep-out
is (1.5 H + 5.4) H - (H / 4)^2 = 25,292 um2, which gives H = 130.78 um. The
fixed figures, snapped to whole rows (0.27 um) and sites (0.054 um), are
listed below.

=====================  =========================================
Item                   Value
=====================  =========================================
Die                    212.22 x 141.48 um (3:2)
Core                   201.42 x 130.68 um, 484 rows, from (5.4, 5.4)
Keep-out               32.67 um square (121 rows), southeast corner
Core less keep-out     25,254 um2
Utilization            54.1% at synthesis, 56.1% placed, 57.7% final
=====================  =========================================

Utilization is the area of the logic cells (every standard cell with a
signal output, tie cells included), the tap cells and the six macro
outlines, over the core less the keep-out. Fill and decap cells are not
counted. The 54.1% at synthesis has no tap cells yet. Every table of the
project gives this figure, as ``scripts/check_floorplan.tcl`` computes it.
The outline is fixed at RTL freeze.

7.2 Regions
-----------

The floorplan follows the data flow from west to east. The macros are placed
by script on the placement grid, on rows that also put their M4 pins on
tracks. In R0 every fakeram has its signal pins on its west edge, with the
read data at the south end. The regions are listed below.

================================  ===================================================
Region                            Contents
================================  ===================================================
West column, 5 um in, MY          ``u_cap0`` (north), ``u_cap1``, ``u_corr``, pins
                                  east toward the ingest and correlator
South edge, centre                ``u_cpl0`` (R180) and ``u_cpl1`` (MX) facing each
                                  other across a 12 um channel, read data at the
                                  north end of the channel, nearest the lanes
East of the coupler pair          ``u_ws`` (R180), pins east toward the solver
Band above the coupler pair       The four lanes, with their operand and accumulator
                                  registers in bit-ordered columns
East, north of the keep-out       Solver, reciprocal and output
Southeast corner                  Keep-out: no cells, no rows, no rails, no routing
                                  on M1 to M7; M8 and M9 may cross
================================  ===================================================

The keep-out is a hard placement blockage and a routing blockage on M1 to M7,
and the rows are cut at its edge, so no rail enters it. Each macro has a 2 um
halo.

7.3 Pins
--------

The port pins are placed by edge, as listed below.

=============================  ==========  ==========================================
Ports                          Edge        Layers
=============================  ==========  ==========================================
``s_axis_*``                   West        M4, M6, opposite the capture pair
``m_axis_*``                   East        M4, M6, north of the keep-out
``clk``, ``rst_n``, ``sts_*``  North       M5, M7; ``clk`` at the centre
``scan_en``, ``scan_*``        South       M5, M7, west of the keep-out
=============================  ==========  ==========================================

7.4 Bit slices
--------------

Each lane's operand registers and accumulator entries are placed by
``flow/slices.tcl`` before global placement, in columns ordered by bit
inside the lane's share of the band, and are fixed there. The logic is then
placed around them. After detailed placement every scripted register must
still stand on its scripted site, which ``scripts/check_floorplan.tcl``
checks from the list that the slicing script writes.

8 Power grid
============

Signals are routed on M1 to M7, and the block's supply is on M8 and M9.
Below M8 the grid has only the M1 and M2 followpin rails and the via stacks.
Because M8 runs parallel to the rails, the stacks rise from every rail to the
vertical M9 straps where these cross it. A full-width M8 strap would cut off
every rail of the other net beneath it, so M8 is used only in the ring
around the core, where it ties the M9 straps together. The grid is listed
below.

=====================  ============================================================
Item                   Value
=====================  ============================================================
Rails                  M1 and M2 followpins, 18 nm
M9 straps              1.6 um wide, VDD and VSS pairs every 10.8 um, one pair
                       centred on the coupler channel
Ring                   M8 and M9, 1.2 um wide, 1.4 um from the core
Stacks                 Every rail to M9, at most four via columns (M5 and M7
                       pads of 366 and 374 nm, under the kit's width limits)
SRAM supply            Each macro's M4 supply pins stacked straight to M9
Supply pins            The M9 straps
=====================  ============================================================

The 10.8 um pitch puts both nets across every 16.72 um wide SRAM. Static IR
drop must stay within 2% of the supply on each rail at SS, with 4 mW for each
256x128, 2.5 mW for each 256x64 and 1.5 mW for the 128x64 added to the
workload's power. In a chip the drop of this block adds to that of the levels
above it, so the share of 2% given here is the block's own.

9 Clock tree and scan
=====================

9.1 Clock tree
--------------

The tree is built from the ``clk`` pin with an SLVT BUFx16f root and SLVT
buffers, clock wires estimated on M5. The SRAM clock pins are taken off the
clock before the tree is built and then fed from the register tree, each by
a buffer from the input of the nearest leaf buffer, so that they are clocked
with the registers rather than on an earlier macro tree. After the tree the
constraints are read again, so that port budgets count from the mean clock
arrival, and timing is repaired at both corners.

9.2 Clock gating
----------------

Every clock gate is ``ccal_clock_gate`` around the kit's ICG cell, with
``scan_en`` on its test enable and the internal reset ORed into its enable,
so that a register with a reset is written while the reset is asserted. A
gated register is written in a block of its own on the gated clock, without
a second enable. Each gate serves at least 16 flops. Release 1.1 had 82
gates (each lane accumulator entry, the lane operand registers, the
scaled-row registers, the capture and coupler assembly registers, the
solver's registers and the output buffer). Release 1.2 has 152, which are
listed in section 12.2. The SRAM clocks are never gated.

9.3 Scan
--------

Every flip-flop, the three of the reset synchronizer included, is replaced by
the kit's scan flip-flop after the floorplan, of the same drive, and joins the
chains like every other flop. The synchronizer's first stage samples
``rst_n``, so the flow keeps it from ending a chain, where its value would
reach a ``scan_out`` port. ASAP7's scan flip-flop has only an inverted output,
so chains invert between flops. After the first global placement the flops are
stitched by location into 8 chains, balanced within one flop, from
``scan_in[i]`` to ``scan_out[i]``, and ``scan_en`` is buffered as a tree. From
release 1.3 the flops of one clock gate are linked one after another within
each half of a chain's stripe, because in shift every gate is open and a link
between two gates' subtrees carries their skew with little shared clock path.
In 1.2 hold repair padded two thirds of such links. In release 1.0 chain 0
holds 1,458 flops and chains 1 to 7 hold 1,457. Release 1.1 adds one flop to
each of chains 1 to 4 (section 11.3), so chains 0 to 4 hold 1,458 and chains 5
to 7 hold 1,457. Release 1.3 adds the 80 spare flops (section 13.3), so chains
0 to 4 hold 1,468 and chains 5 to 7 hold 1,467. Release 1.8 adds the two
registers of release 1.6 and the synchronizer's three flops, so on every
outline chains 0 and 1 hold 1,469 flops and chains 2 to 7 hold 1,468, which
is 11,746 in all. In shift mode ``scan_en`` is 1 and ``clk`` runs at 10 ns.

10 RTL freeze
=============

The RTL is frozen at commit 3352733, with LANES = 4 and the outline of
section 7.1 (die 212.22 x 141.48 um, core 201.42 x 130.68 um). The 54%
starting utilization rests on 8,380.7 um2 of standard cells with scan flops
and 5,276.8 um2 of macros in 25,254 um2 of core less the keep-out. A later
change of the RTL needs a reason from a report, a review or a failing test,
and goes through the same review as the plan. Release 1.2 changed the RTL
for power (section 12). Release 1.8 took the function of release 1.6 into
the RTL and mended two defects (section 18).

11 Release 1.1
==============

11.1 Function
-------------

Release 1.1 adds ``irq_error_mask``, bits 37:34 of the control packet
(interface, sections 3.2 and 5). Flags 2 (pivot flagged) and 3 (saturation)
can rise on many solves of a poorly conditioned array, and the mask lets the
radio controller poll them while malformed packets and dropped sets still
interrupt. The field is held by four registers in the ingest's control
group, which commit with ``irq_done_en`` and ``irq_error_en``, take the
internal reset as a synchronous reset (reset value 0) and are not clock
gated. In the status unit the mask is applied to each flag's event before
the gate that sees ``sts_irq_clear``, so the path from that unregistered
input to the interrupt register is no deeper than in 1.0. With bits 37:34 at
0 the block is the block of 1.0, cycle for cycle.

The change is made as an ECO on the routed layout of release 1.0, because
the chip holds the 1.0 abstract and floorplan. The 1.0 RTL stays as frozen,
and the change is a patch applied to a copy of it. From release 1.2 the
change stands in the RTL and bench of the tree, and release 1.1 is built
from its own commit.

11.2 ECO
--------

The steps are listed below. Each is a stage of the build, and the numbers
of the release are in its run record.

==============  ================================================================
Step            Action
==============  ================================================================
Base            The 1.0 layout is rebuilt from the frozen RTL and scripts. Its
                final DEF and netlist must match the digests taken from a
                build at the 1.0 release commit, or the build stops.
Resynthesis     The patched RTL is synthesized with the 1.0 script.
Cones           The registers that the new netlist adds, and the base
                registers that they feed through logic, are found. Their
                fan-in cones are taken from the new netlist, with cone inputs
                tied to the base's registers, macros and port buffers of the
                same names. Base cells left without a load are removed.
Placement       Fill is taken out. Each new cell starts at the mean place of
                the cells that it connects to and is legalized with every
                other cell locked. The sliced registers and the keep-out are
                therefore untouched.
Repair          Timing repair may size the new cells and buffer the new nets,
                and every other cell and net is held. The run lists each cell
                that repair changed.
Routing         The nets whose pins changed are routed again incrementally,
                with their neighbours where the router needs room, and the
                fill is put back.
==============  ================================================================

11.3 Scan and clock
-------------------

The four mask registers are scan flip-flops like every other register.
Each joins a different chain among 1 to 7, beside that chain's nearest
member, so that the chains stay balanced within one flop. Each takes its
clock from the leaf of the nearest register that is not clock gated.

11.4 Preservation
-----------------

Sign-off compares the final layout with the rebuilt base: no base cell may
move or be removed, and pins, pin order, outline and clock tree must be
unchanged. The exceptions are named in the sign-off configuration before
the run: the base cells of the interrupt register's old cone, which the ECO
removes, and the four mask registers, which are new sinks of the clock tree.
The abstract of 1.1 is byte-equal to that of 1.0. The timing models, the
constraints of both modes and the chain description are those of 1.1.

12 Release 1.2
==============

12.1 Power plan
---------------

Release 1.2 cuts the block's logic power, sign-off's workload power at SS
in functional mode less the SRAM macros, by at least 15% at the same
frequency, function and abstract: from 20.55 mW in release 1.1 to at most
17.4 mW. It is a new layout from synthesis of a changed RTL, with the
floorplan, pins, keep-out, macro places, supply grid and slicing script of
1.1, so the abstract is byte-equal to that of 1.1 and 1.0. The SRAM figures
are left out because they rest on placeholder views (integration notes,
section 6). The register mean insertion delay stays within 10 ps of 1.1's
(167.1 ps at SS, 110.2 ps at FF), because the chip's tree is balanced to it.

The table below gives the logic power of 1.1 by kind, from sign-off's
instance power of the 1.1 build (``make power-breakdown``, run 12), against
that of 1.2 (run 14). Each kind carries its own leakage.

=============================  ========  =======  ========  =======
Kind                           1.1 mW    cells    1.2 mW    cells
=============================  ========  =======  ========  =======
Registers clocked every edge   5.152     3,400    1.041     756
Gated registers                3.469     8,265    4.376     10,909
Clock trunk above the gates    2.151     212      1.099     88
Clock trees below the gates    0.986     486      1.268     766
SRAM clock buffers             0.107     6        0.109     6
Clock gates                    0.060     82       0.115     152
Repair buffers                 1.444     2,578    1.362     2,587
Hold buffers                   0.177     3,778    0.227     5,490
Other combinational logic      7.001     37,244   6.325     32,677
Logic                          20.548             15.921
=============================  ========  =======  ========  =======

The levers are listed below with the saving expected from the 1.1
instance power and bench activity, and the saving measured by sign-off's
power on routed trials (run 13). Trial 1 held the lane, reciprocal,
normal-equation and correlator gates, trial 3 added the solver's, and both
ran the Vt recovery of section 12.4.

==================================  ===========  ========================
Lever                               Expected     Measured
==================================  ===========  ========================
Lanes and reciprocal gated          0.9 mW       3.24 mW with the next
Normal-equation unit and                         row and Vt recovery
correlator gated                    0.77 mW      (trial 1: 17.31 mW)
Solver gated by row and stage       1.5 mW       1.39 mW (trial 1 to 3)
Vt recovery after routing           0.2 mW       0.16 mW (trial 3)
Smaller repair buffers by           0.3 mW       not tried as a lever of
placement of the critical cones                  its own
==================================  ===========  ========================

The gating of trial 1 saved more than its registers' clock power, because
the read registers no longer follow the solver slot, the hold
multiplexers of the enabled registers went, and the clock trunk lost most
of its ungated sinks. The repair buffers came out about as in 1.1 without
a lever of their own, and the hold buffers grew by 1,700 (0.05 mW) on the
new crossings between gated and ungated registers.

12.2 Clock gates
----------------

Each gate takes an enable that the RTL already computes, with the reset.
The table below gives the gates of 1.2 by group, with the share of the
edges for which each was open in the bench's workload run (``make
gating-sim``), which also fails if a gate never closes.

==========================================  =====  ====================================  ===========
Group                                       Gates  Enable                                Open
==========================================  =====  ====================================  ===========
Lane operand, multiplier, product stages    12     issue valid, operand valid, product   46 to 80%
                                                   valid of the lane
Lane accumulator entries                    48     write of the entry                    0 to 25%
Lane read registers                         4      a Gram slot on the read select        12.8%
Reciprocal pivot, normalize, Newton         6      start and stage bits                  1.8 to 7.2%
stages and result
Normal-equation rows, y, stage, fill and    10     row load, read phase, drain step,     1.8 to 9.9%
magnitude registers                                scan read
Correlator stages 1 to 3, first values      8      stage valids, entry write             0.9 to 7.2%
and entries
Ingest beat and low word                    2      beat and assembly conditions          7.2 to 28.6%
Solver rows (E, L, z/w/x, R and n)          32     write of the row                      0.02 to 1.6%
Solver queue, pivot, diagonal, next E       7      write conditions                      0.5 to 1.8%
Solver pipeline and read registers          6      stage valids, read, product           8 to 47%
Output buffer entries                       16     write of the entry                    0.14%
Solver write data                           1      write-back stage                      11.4%
==========================================  =====  ====================================  ===========

Launch and capture registers of each critical path family are gated
together, by gates of the same kind that take the clock at the same depth:
the lane's operand, multiplier and product stages, the reciprocal's
operand and partial-product stages, and the correlator's stages 1 to 3.
The solver's arrays of rows and queue entries are registers of their own
in each row, read through buses, because arrays written from several
clocks were read as multi-clock memories by the sign-off RTL reader.

12.3 Clock tree
---------------

The tree is built as in 1.1 (section 9.1). The tree builder feeds each gate
from the trunk and builds the tree below it, so that a closed gate stops
its whole subtree, and it balances the gated subtrees against the ungated
registers and the SRAM clock buffers. Each gate's enable is timed at its
own clock arrival. The clock-tree report (``make clock-tree``) gives the
register mean insertion delay against the window of section 12.1, which it
fails outside, the power of the trunk, of the trees below the gates, of the
SRAM clock buffers and of the gates, and each gate's enable slack. The
clock buffers stay SLVT, since LVT buffers would lengthen the insertion
delay for at most their 0.2 mW of leakage.

12.4 Vt recovery
----------------

After the routed repair round, a stage of the flow (``eco/recover_power.tcl``)
swaps SLVT logic cells that have at least 40 ps of setup slack through them
to their LVT twins of the same size and pin shapes, so the wires stay as
they are. It then puts back the swapped cells on every path that ends under
10 ps of setup or under the hold margin, in rounds, and fails if timing is
left worse than that. Clock-tree cells are not touched, and no cell is
downsized, since a smaller cell has other pin shapes and its nets would be
routed again.

13 Release 1.3
==============

13.1 Spare cells
----------------

After the chip's base layers are released, a change to this block can reach
the chip only in metal: the same cells in the same places, with wires and
vias changed on M1 to M7. Release 1.3 adds spare cells for such changes to
the 1.2 design. The ports behave cycle for cycle as in 1.2, and the
outline, pins, pin order, supply straps, keep-out, macro places and
abstract are those of 1.2.

The spare cells stand in 40 islands, instances ``u_spare[0]`` to
``u_spare[39]`` of ``ccal_spare_island``, each holding the cells listed
below.

==========================  ====================================  =====
Kind                        Cell                                  Count
==========================  ====================================  =====
Flip-flop, scan, clocked    ``DFFHQNx1`` (``SDFHx1`` after scan)  2
NAND2                       ``NAND2x1``, one ``NAND2x2``          4
NOR2                        ``NOR2x1``, one ``NOR2x2``            4
Inverter                    ``INVx1``                             2
AOI22                       ``AOI22xp5``, ``AOI22x1``             2
OAI22                       ``OAI22xp5``                          2
XOR2 and XNOR2              ``XOR2x1``, ``XNOR2x1``               2
Repair buffer               ``BUFx4`` (SLVT)                      1
Hold delay cell             ``HB1xp67``                           1
Tie-high and tie-low        ``TIEHIx1``, ``TIELOx1``              2
==========================  ====================================  =====

Every cell is LVT but the repair buffer. The mix covers the changes that
this block is likely to need: control bits with a load enable and a reset,
masks, a status flag and a repaired path. The larger NAND2, NOR2 and AOI22
and the SLVT buffer drive a long new net or a path short of slack, since a
metal-only change cannot resize a cell. Every gate input is tied to the
island's own tie cells (NAND2, AOI22 and the flops' D to the tie-low, the
others to the tie-high), so that a change re-ties or connects a cell
without touching another island, and no gate output is read. The 880 cells
are 1.7 % of the placed logic cells.

Each cell has a bit of the island's parameter ``USED`` (bits 0 and 1 the
flops, 2 to 5 the NAND2s, 6 to 9 the NOR2s, 10 and 11 the inverters, 12 and
13 the AOI22s, 14 and 15 the OAI22s, 16 the XOR2, 17 the XNOR2, 18 the
repair buffer, 19 the hold delay cell). A set bit leaves the cell out of
the RTL. The top sets ``USED`` of each island from the function
``spare_used``, which returns 0 in ``rtl/``. The RTL patch of a
metal-only change sets there the bits of the spares that the change takes,
so that synthesis of the changed RTL lacks them and each new register
pairs with the spare flop that carries it as a renamed register.

13.2 Placement
--------------

``flow/spares.tcl`` places the islands after the sliced registers and
before global placement, and fixes them. The core is divided into tiles of
24 by 20 um, centred on it. A tile of which at least a third is clear of
the macros and their 2 um halo, the keep-out and the sliced columns (with
1 um around each) is a candidate, and its island is aimed at the clear
point nearest the centre of its clear area, so that a tile beside a macro
puts its island into the channel. Candidates are then dropped one at a
time, each time the one whose loss adds least to the sum of squared
distances from the clear area to its nearest island, until 40 are left.
Each island is two rows of cells, one site apart, on the free sites nearest
its aim. The script records every cell's site and each island's centre in
``spares.txt`` of the flow's results.

After detailed placement ``scripts/check_floorplan.tcl`` fails if a spare
cell is off its recorded site or has none, and it reports the register
farthest from an island centre, failing above 25 um. By plan a register
lies within about 20 um of an island. The tiles beside the macros and the
sliced columns hold no island, so a few registers lie farther.

13.3 Clock and scan
-------------------

The spare flops are clocked from ``clk`` like any ungated register, so the
tree builder balances them with the registers, and a flop taken into use
needs no change of the tree. The scan step swaps them for scan flops and
stitches them into the chains like any other flop. With the 80 spare flops
the chains hold 11,741 flops: chains 0 to 4 hold 1,468 and chains 5 to 7
hold 1,467. The spare flops' clock power (about 0.1 mW) and the islands'
leakage count against the logic power goal of section 12.1.

13.4 Slack kept for changes
---------------------------

A metal-only change can resize no cell, so the slack that a change needs
must be left in the base layout. The Vt recovery of section 12.4 keeps at
least 40 ps of setup slack, or the slack that it found where that is less,
on every path of the control, status and interrupt cones, listed below.

==============================  ===================================================
Cone                            Paths
==============================  ===================================================
Status                          To and from ``busy_q``, ``group_q``, ``error_q`` and
                                ``irq_q`` of ``ccal_status``
Control                         To and from the registers that a control packet
                                writes in ``ccal_ingest`` (``ctrl_pivot_shift``,
                                ``ctrl_pilot_seed``, ``ctrl_irq_done_en``,
                                ``ctrl_irq_error_en``, ``ctrl_irq_error_mask``)
Status ports                    From ``sts_irq_clear``; to ``sts_busy``,
                                ``sts_group``, ``sts_error`` and ``sts_irq``
==============================  ===================================================

Their fan-in takes in the packet decode and commit enable of the ingest,
the error and done events of the ingest and output units and the busy
flags of every unit. The flow settings name the registers and ports by
pattern (``CONE_REGISTERS``, ``CONE_PORTS``), and the
recovery stage's log gives the cones' worst setup slack before and after
the swaps. It fails if a pattern matches nothing or a cone is left short.

From release 1.3 the recovery keeps 20 ps on every other path, where 1.2
kept 10 ps. At 10 ps the recovery spent the lanes' operand-to-multiplier
paths down to 11 ps and the product and correlator stages from 48 to
70 ps down to 24 to 26 ps. At 20 ps the flow's worst path keeps the slack
that it had before the stage.

13.5 Metal-only change
----------------------

A metal-only change is made by a scripted flow on the released layout,
outside the release build. Its RTL and bench changes are patches in
``eco/``, applied to a copy of ``rtl/``, ``tb/`` and the reset bench. The
steps are listed below.

==============  ================================================================
Step            Action
==============  ================================================================
Base            The release is rebuilt from the committed files on 8 threads
                (``make metal-release``). Its final DEF and netlist must match
                ``eco/release_1_3.sha256``, or the flow stops.
Resynthesis     The patched copy is synthesized with the release's script,
                once with its ``spare_used`` entries, which is the reference
                of sign-off, and once with every island whole, whose cones
                stay put whatever spares are chosen.
Cones           Both netlists run on the same random patterns. A register
                whose next state differs, or that reads an added register,
                is changed. Each new cone is cut at the first nets that the
                base already carries, checked by dependence and, up to 24
                inputs, on every input combination. Where feeding one input
                pin of the old cone gives the new next state with fewer
                cells, that pin takes the new net.
Mapping         The cut cone is synthesized on the spare masters alone. Each
                gate and flop takes the free spare of its kind in the
                nearest island, flops first and larger drives first. The
                choice must equal the patch's ``spare_used`` entries, and
                the result is checked against the new netlist. The output
                is an edit list of ``net``, ``connect`` and ``disconnect``
                entries.
Edit            The entries are applied to the released database after each
                is checked. Only spare cells gain connections, a cell outside
                the islands may only lose output loads, and no cell is
                placed, moved or resized.
Routing         The changed nets are routed on M2 to M7 in a copy of the
                layout in which every other net is frozen as special wiring,
                and their wiring is copied back. Every other net's DEF entry,
                the components, the pins and the supply nets must be
                byte-equal to the release's.
Timing          The touched paths are timed on the flow's extraction at SS and
                FF. Ends under the repair margins take an island's SLVT
                buffer or hold delay cell in a second round, kept if it
                misses the margins by less. A negative touched slack in
                the round kept stops the change.
Sign-off        ``signoff/ccal_rehearsal.toml``: the locked limits,
                ``[frozen]`` against the rebuilt release with
                ``keep = ["base_layers", "pins", "pin_order", "outline"]``,
                and equiv and rtl against the patched RTL.
==============  ================================================================

The change's own checks are the bench on the patched RTL and netlist, the
scan shift and reset simulations on the changed netlist and patched RTL,
and the floorplan check, which finds every spare cell, used or not, on its
site. The flow runs at commit f074712 (section 18.5).

13.6 Rehearsal
--------------

The flow was rehearsed on the rebuilt release with a change at least as
large as release 1.1's. Control packet bits 41:38 become ``irq_sat_mask``
(reset 0). Bit i at 1 keeps a result whose only saturation kinds (tag bits
3:0) are masked from raising ``sts_irq`` through flag 3; ``sts_error[3]``
still rises. The field takes four registers in the ingest's control group,
which commit with the other control fields and take the internal reset, and
the mask changes the interrupt register ``irq_q`` on the ``sts_irq`` port
path ahead of the clear. With the field at 0 the block is the block of 1.3,
cycle for cycle. The rehearsal is not released, and its figures are in its
run record.

14 Release 1.4
==============

14.1 Speed grades
-----------------

The chip adds a second speed grade at eleven times the sample rate. It
carries one instance of this block, so one layout serves both grades.
Release 1.4 is a new layout from synthesis with the function, abstract and
spare islands of 1.3. A calibration pass of 128 solves at 434 cycles takes
45.2 us at grade 1 and 41.1 us at grade 2. The grades are listed below.

=====  ============  =========  ========================================  =================
Grade  Clock         Period     Sign-off configuration                    Logic power goal
=====  ============  =========  ========================================  =================
1      1,228.8 MHz   813.8 ps   ``signoff/ccal.toml``, ``design.json``    17.4 mW
2      1,351.68 MHz  739.82 ps  ``signoff/ccal_grade2.toml``,             19.1 mW
                                ``design_grade2.json``
=====  ============  =========  ========================================  =================

The logic power is the workload's power at SS less the SRAM macros. Grade
2's goal is grade 1's energy of 14.16 pJ a cycle at the faster clock. Both
configurations hold the locked limits, whose period is a ceiling that the
faster clock meets. Grade 2's also bounds the period at 0.73982 ns, and
its design file differs from ``design.json`` in the clock only, so that
every bench run and the power workload run at 739.82 ps. The bench passes
at 434 cycles a solve at both grades.

14.2 Constraints
----------------

Each mode keeps one SDC. The period is read from ``CCAL_PERIOD`` (ps) and
is grade 1's when that is unset. The clock and the bound of one
functional period on ``rst_n``, in both modes, follow it. The uncertainty,
derates, drivers, loads and port budgets keep their absolute figures,
since the FFT, the front end and the radio controller stay where they
are. The time left inside the block is given below (ps).

=================  ======  =======  =======
Ports              Budget  Grade 1  Grade 2
=================  ======  =======  =======
``s_axis_*``       285     528.8    454.8
``m_axis_*``       325     488.8    414.8
``sts_*``          450     363.8    289.8
=================  ======  =======  =======

Sign-off holds the clock arrival of the port registers within 5 % of the
period (or 30 ps) of the mean, 40.7 ps at grade 1 and 37.0 ps at grade 2.
Shift stays at 100 MHz. The layout flow builds at grade 2 (``make``
exports ``CCAL_PERIOD = 739.82``), and each sign-off configuration sets
the period in its modes' variables.

14.3 Layout
-----------

The floorplan script, outline, pins and pin order, keep-out, macro places,
supply grid, slicing script and island grid are those of 1.3, and the
abstract is byte-equal to 1.3's. Synthesis and every repair time the
design at grade 2, which binds setup, so they choose the cells, drives and
thresholds for it. Hold is the same at both grades. The Vt recovery works
on grade 2 timing and keeps 20 ps; grade 1 is then read on the same
layout.

The levers of the plan were measured on grade 2 timing (run 18). They are
listed below with the gain of the families' worst setup slack at SS on
the flow's extraction.

==========================  ======================================  ===============  ======
Lever                       Trial                                   Gain             Kept
==========================  ======================================  ===============  ======
Vt and drive                Synthesis and repair at 739.82 ps,      64 to 135 ps     yes
                            SLVT chosen by the repair
Clock                       Scripted root at the sinks' centroid    -5.4 ps at the   no
                                                                    tree
Clock                       Tree builder's useful skew, 20 ps       0                no
Clock                       Scripted root under the clk pin         -2 to 23 ps,     no
                                                                    insertion out
                                                                    of the window
Placement                   Not tried                               --               --
RTL within stages           Not tried                               --               --
==========================  ======================================  ===============  ======

Vt and drive closed grade 2 alone, so placement and the RTL were left as
in 1.3. In each clock trial the tree builder put a root buffer of its own
at the clk pin, so the trunk stays the builder's, and the clock-tree report
records its shape (root buffer and the gates by level) on every build.

14.4 Slack kept for changes
---------------------------

The control, status and interrupt cones of section 13.4 keep 40 ps of
setup at grade 2, so that a metal-only change of release 1.1's size closes
at the faster grade. The repairs after the clock tree and after global
routing add the margin to the cones' paths while they run, the routed
repair round repairs a cone under it by a setup pass of its own, and the
Vt recovery fails when a cone ends under 40 ps. The flow settings name
the cones (``CONE_REGISTERS``, ``CONE_PORTS``) and the margin
(``CONE_MARGIN``). From release 1.6 the margin binds a base layout, and a
changed layout is judged at 0 ps (section 16.4).

14.5 Power and drop
-------------------

The SRAM powers of the locked limits are the specification's at
1,228.8 MHz, and at grade 2 the SRAMs take about 10 % more. Sign-off's
drop at grade 2 counts them at the locked figures. ``make ir-estimate``
bounds the drop with the SRAMs 10 % higher by sign-off's drop times 1.1,
since the static drop of the grid is linear in the currents and each
current adds to the drop at every node. Both must stay at most 2 %.

15 Release 1.5
==============

15.1 Compact outline
--------------------

A cost-reduced front end has a slot of at most 25,000 um2 for this block,
with the same neighbours on the same edges and the same process and thermal
monitor in the southeast corner. It runs at grade 1 only. Release 1.5 adds
this derivative, the same ``ccal`` at a compact outline, built from the RTL
of 1.4 with its bench, chains and spare islands. The full-size block of 1.4
stays as released, rebuilt to the same final DEF and netlist. The outlines
are listed below.

========================  =============================  ================================
Item                      Full size                      Compact
========================  =============================  ================================
Die                       212.22 x 141.48 um,            193.59 x 129.06 um,
                          30,024.9 um2                   24,984.7 um2
Core                      201.42 x 130.68 um, 484 rows   182.79 x 118.26 um, 438 rows
Keep-out                  32.67 um square (121 rows),    the same square, a little over
                          a quarter of the core height   a quarter of the core height
Grades                    1 and 2, built at 739.82 ps    1, built at 813.8 ps
Sign-off                  ``signoff/ccal.toml``,         ``signoff/ccal_compact.toml``
                          ``signoff/ccal_grade2.toml``
Settings                  ``flow/outline_full.mk``       ``flow/outline_compact.mk``
Build folder              ``build/ccal``                 ``build/ccal_compact``
Views                     ``views/``                     ``views/compact/``
========================  =============================  ================================

``make OUTLINE=compact`` selects the derivative's settings for every
stage, check and view. The settings file holds the outline, keep-out rows,
arrangement, spare grid, placement density, clock tree settings and the
figures of the outline's own checks, each given once.
The flow scripts are one set for both outlines.

The compact outline is derived from its first synthesis at grade 1 as
section 7.1 derives the full size. The slot fixes the die, and the rows
and sites fix the core, so the table below gives the utilization that
follows rather than one chosen.

=======================================  ==============
Item                                     Value
=======================================  ==============
Standard cells after synthesis           7,414.2 um2
Scan flops in place of plain flops       +857.8 um2
Six macros (LEF outlines)                5,276.8 um2
Sum                                      13,548.8 um2
Die at most 25,000 um2, 3:2              H at most 129.10 um
Die, whole rows and sites                193.59 x 129.06 um
Core less keep-out                       20,549.4 um2
Utilization at synthesis                 65.9%
=======================================  ==============

The die height is the core's 438 rows of 0.27 um and the two 5.4 um
margins, and the width 1.5 times the height, which is 3,385 sites. The
keep-out keeps its 121 rows because the monitor does not shrink. The
utilization by the definition of section 7.1 is 65.9% at synthesis,
67.5% placed and 68.7% final, against 54.1%, 56.1% and 57.7% on the full
size.

15.2 Floorplan
--------------

At a core height of 118.26 um the west column holds only the capture pair,
two 42 um macros. The band above a coupler pair on the south edge falls
from 44.7 to 32 um, while the lanes keep about 28,700 cells, so the lanes
no longer fit the band alone. Two arrangements were placed, routed
globally and compared (run 22), as listed below.

==========  ===============================================================
Name        Arrangement
==========  ===============================================================
``south``   The coupler pair on the south edge at the centre as on the full
            size, ``u_corr`` back to back with ``u_cpl0`` on the south edge
            (section 7.2 for a core under 130 um), ``u_ws`` east of the pair,
            the lanes in the band above the pair and spreading down both
            sides of it
``north``   The coupler pair on the north edge with its read ports at the
            south end of the channel, ``u_corr`` and ``u_ws`` on the north
            edge beside it, and the lanes in a band along the south edge
            from the west edge to the keep-out
==========  ===============================================================

The ``north`` arrangement gave shorter coupler read wiring (longest net
10.2 against 26.0 um), shorter workspace feedback (9.6 against 30.4 um) and
less global-route congestion (1,176 against 1,792 tracks over the adjusted
capacity, no overflow in either). Its lanes stand 100 um from the ``clk``
pin, though, and its tree put the registers' mean insertion at 190.4 ps,
20 ps over the bound of section 15.4, against 162.9 ps for ``south``. Both
routed without a violation, with the families' setup within a few ps of
each other. ``south`` is kept, and its regions are listed below.

================================  ===================================================
Region                            Contents
================================  ===================================================
West column, 5 um in, MY          ``u_cap0`` (north) and ``u_cap1``, pins east toward
                                  the ingest
South edge, west of the pair      ``u_corr`` (MX), pins west toward the correlator
South edge, centre                ``u_cpl0`` (R180) and ``u_cpl1`` (MX) across the
                                  12 um channel, read data at its north end
East of the coupler pair          ``u_ws`` (R180), pins east toward the solver
Band above the coupler pair       The four lanes' sliced registers, the band ending
                                  10 um short of the core's east edge
Both sides of the coupler pair    Lane logic, ingest and correlator (west), solver,
                                  reciprocal and output (east)
Southeast corner                  Keep-out as in section 7.2
================================  ===================================================

The pins keep the edges, layers and order of section 7.3 and are spread
by the same script. The west pins end 2 um under the core's north edge
(1 um on the full size), because the capture pair's top macro steps down
7 rows to put its pins on M4 tracks. The supply grid keeps the rules of
section 8, with 17 M9 pairs at 10.8 um, so that both nets cross every
SRAM.

15.3 Slices and spare islands
-----------------------------

The slicing script places each lane's operand and accumulator registers
in the band as on the full size, in 80-row columns. The band ends 10 um
short of the core's east edge, so that spare islands find room east of the
last lane's accumulators. Without that room the farthest register lay
28.9 um from an island, beside the east edge.

The island grid pitch follows the outline: tiles of 21.6 by 18 um give
63 tiles, as 24 by 20 um does on the full size, of which 40 or more are at
least a third clear. On the compact outline the islands are aimed at the
register field (``CCAL_SPARE_AIM = registers``): the centre of each tile
and the samples that the choice weighs take in the sliced columns, where
registers stand but no island can. The farthest register then lies
20.9 um from an island, against the check's 25 um.

15.4 Clock tree
---------------

The derivative has its own tree for the new chip. Its register mean
insertion at SS must be at most 170.5 ps and the spread of the register
arrivals (latest less earliest, late) at most 29.6 ps, both 1.4's figures;
FF is reported. The tree builder's own tree met neither on the compact
outline: its gates stood at three levels, so whole gate subtrees came
15 ps early or late, and the spread was 32 to 49 ps over the trials
(run 23). Two steps of the flow act on it.

The gates of each critical family's launch and capture registers stand
side by side at their sinks' centroid before the tree is built, and after
it they take the clock from one leaf buffer, so that launch and capture
share the tree down to that leaf. This is done for the groups of up to
four gates: a lane's operand and multiplier gates, the reciprocal's two and
the correlator's four. A lane's products and accumulators have thirteen
gates across the lane's width; on one leaf they came 25 ps late, so they
are left to the tree builder.

``flow/tree_balance.tcl`` then evens the arrivals out. Each clock gate,
each buffer below a gate and each leaf buffer whose registers take the
clock more than 10 ps before the registers' mean steps slower (SLVT to
LVT, then a smaller drive), and each one more than 2 ps after it steps
faster, in three rounds after the tree on the placement's estimate. The
routed repair round repeats it on the extraction with threshold swaps
alone, which keep every footprint and wire. The smaller late margin also
brings the mean down. The outline's settings give the margins
(``CCAL_TREE_BALANCE``); the full size does not balance. The late margin
is 2 ps, where it was 5 ps up to release 1.7, because with 5 ps the deeper
tree of the 1.8 layout left the register mean over the ceiling
(section 18.3). On the release layout of 1.5 the register mean insertion
was 168.0 ps at SS and 110.0 ps at FF and the spread 25.4 and 28.8 ps, on
sign-off's extraction.

15.5 Own checks by outline
--------------------------

The own checks read each outline's figures from its settings file, given
once there and listed below, and each outline's sign-off folder. The
checks that simulate the RTL (reset and gating) and the grade 2 drop
bound run on the full size only, since the RTL is the same.

====================================  ======================  ======================
Check                                 Full size               Compact
====================================  ======================  ======================
Utilization (7.1), at synthesis       54 +- 4%                66 +- 4%
Keep-out                              121 rows                121 rows
Macro rules                           section 7.2             section 15.2
Register mean insertion, SS           166.2 +- 10 ps          at most 170.5 ps
Register mean insertion, FF           107.9 +- 10 ps          reported
Register arrival spread, SS           reported                at most 29.6 ps
Cones (13.4), 40 ps at grade          2                       1
Path families, grades                 1 and 2                 1
Power breakdown, grades               1 and 2                 1
Drop with SRAMs 10% higher            grade 2                 --
Farthest register from an island      25 um                   25 um
====================================  ======================  ======================

The settings reader refuses a name set twice or missing, so that a figure
can never come from the wrong outline. ``make check-outline-bad`` shows
the compact layout failing the full size's figures, each settings fault,
the south arrangement's macro rules and the 121-row keep-out. The clock
bounds fail on their own in ``make OUTLINE=compact clock-tree-bad``, and
the cones at grade 1 in ``make OUTLINE=compact cone-slack-bad``.

15.6 Metal-only changes on the derivative
-----------------------------------------

The metal-only flow of section 13.5 takes the outline's build folder
(``build/metal_compact``), release digests (``eco/compact_1_5.sha256``),
rehearsal patch (``eco/compact_rehearsal_rtl.patch``) and design files
from the settings, so ``make OUTLINE=compact metal-...`` runs the whole
flow on the derivative. The rehearsal's change is the one of section 13.6,
and its ``spare_used`` entries name the spares that the mapper chooses on
the compact grid. ``signoff/ccal_compact_rehearsal.toml`` signs it off at
grade 1 with the base layers, pins, pin order and outline frozen. The
full-size patch, digests and both full-size rehearsal configurations stay
as they are. The flow runs at commit f074712 (section 18.5).

16 Release 1.6
==============

16.1 Function
-------------

Release 1.6 lets the radio controller clear error flags by name. It adds
two control packet fields, ``error_clear`` (bits 45:42) and
``irq_clear_only`` (bit 46), defined in the interface document, sections
3.2 and 5. Bit i of ``error_clear`` clears flag i at the edge at which its
packet's values act, and with ``irq_clear_only`` at 1 ``sts_irq_clear``
clears the interrupt alone. A controller that reads the flags, clears the
interrupt, reads the flags again and then clears by name the flags that it
read loses no event between its read and its clear (interface, section
5.1), where releases 1.0 to 1.5 lose such an event. With bits 46:42 at 0 in every control packet
the block is the block of 1.5, cycle for cycle.

The chip holds the base layers of 1.5 on both outlines, so the change is
made in metal alone on the spare cells of section 13. ``rtl/``, ``tb/``
and ``model/`` stay those of 1.5, so that ``make`` rebuilds both 1.5
layouts to their digests, and the change is a set of patches applied to
copies of them (section 16.3). From release 1.8 the function stands in
``rtl/`` and ``model/``, and the change in metal runs at commit f074712
(section 18).

16.2 Logic
----------

The ingest commits a control packet at the edge after the transfer of its
last beat, and the values act from the edge after that.
``ctrl_irq_clear_only`` is a control register like the masks. It commits
with the others, takes the internal reset as a synchronous reset (reset
value 0), and is global, so no set takes a copy of it.

``error_clear`` is not stored. A commit flop, ``commit_ctrl_q``, carries
the commit one edge, and the beat register ``beat_data_q`` still holds the
payload beat at the act edge, so
``error_clear = beat_data_q[45:42] & commit_ctrl_q`` acts at that edge
alone. A packet that ends early or late raises no commit and clears
nothing.

In the status unit, ``error_left = error_q & ~error_clear`` holds the
flags that ``error_clear`` leaves, and ``error_held`` the flags that the
gated clear keeps. ``error_held`` is 0 while ``sts_irq_clear`` is high and
``irq_clear_only`` is 0, and ``error_left`` otherwise, and each flag
register takes ``error_held | event_flags``. Both nets are kept through
synthesis, so that the metal-only change enters each flag's own gate.
Only the flag registers see the clear gated by ``irq_clear_only``. The
interrupt's rise takes ``error_left`` through the gates of 1.5, behind the
ungated ``sts_irq_clear``, so the path from ``sts_irq_clear`` to ``irq_q``
takes no new gate, and an unmasked event at a clearing edge counts as a
rise whatever ``irq_clear_only`` holds.

16.3 Metal-only change
----------------------

The change is made on both outlines, the full size of 1.4 and 1.5 and the
compact outline of 1.5, with the spare islands of 1.3, by the flow of
sections 13.5 and 15.6. ``eco/change_clear.mk`` gives its folders,
patches, kept path and runs, so ``make metal-...`` and
``make OUTLINE=compact metal-...`` run it on either outline. Each
outline's 1.5 layout is first rebuilt from the committed files, and its
final DEF and netlist must match the outline's digests
(``eco/release_1_4.sha256``, ``eco/compact_1_5.sha256``).

The patches are listed below. They are applied to copies of ``rtl/``,
``tb/``, ``model/`` and the model's tests, and the spare grids differ, so
each outline takes its own ``spare_used`` patch after the functional one.

==================================  =======================================================
Patch                               Content
==================================  =======================================================
``eco/clear_rtl.patch``             The two fields, the commit flop and the kept nets
``eco/clear_spares_full.patch``     ``spare_used`` entries of the full size's spares
``eco/clear_spares_compact.patch``  ``spare_used`` entries of the compact outline's spares
``eco/clear_model.patch``           The fields in the reference model, with its tests
``eco/clear_bench.patch``           The bench's cases of the fields (section 16.5)
==================================  =======================================================

The mapper of section 13.5 takes two additions for this change. The path
from ``sts_irq_clear`` to ``irq_q``, the block's worst cone, is kept
(``METAL_KEEP_PATHS``), and no new cell may enter it. A flag's kept value
feeds both the flag and the interrupt, so no pin of the base cones belongs
to one changed register alone, and the changed registers are fixed
together. A net of the new netlist that equals a base net while the added
registers are idle (at their reset value) is put on that base net's loads
inside the changed cones, so the old function stands wherever the new
registers are idle. The cone's inputs that the kept port drives are marked
late for the cone's synthesis on spare gates, which keeps them near the
outputs. ``sts_irq_clear`` then passes two spare gates to the flags, where
the cone built for area put five on that path.

The spares that the change takes are listed below by outline. The plan
estimated 15 to 25. The two flops carry ``ctrl_irq_clear_only`` and
``commit_ctrl_q``.

==========  =================  ==============================
Kind        Full size          Compact
==========  =================  ==============================
Flip-flop   2                  2
NAND2       2                  3
NOR2        13                 14
Inverter    5                  5
OAI22       1                  1
Total       23                 25
Islands     15, 19, 20, 23     11, 13, 14, 15, 19, 20, 23
==========  =================  ==============================

Only spare cells gain connections, and no cell is placed, moved or
resized. Only wires and vias on M1 to M7 change. The changed nets are
routed as in section 13.5, and every other net's wiring, the components,
the pins and the supply nets stay byte-equal to the rebuilt release. Ends
under the repair margins are repaired with the islands' spare buffers and
hold delay cells alone.

The change's figures are listed below (runs 27 and 28). The touched
paths are timed on sign-off's extraction, one corner a session
(``make metal-touched``).

=========================================  ===============  ===============  ===============
Figure                                     Full, grade 1    Full, grade 2    Compact
=========================================  ===============  ===============  ===============
Nets routed, others byte-equal             51, 55,164       same layout      58, 53,673
Spare buffers added in repair              0                0                0
Touched setup, SS                          +94.3 ps         +20.4 ps         +30.6 ps
Touched hold, FF                           +19.0 ps         +19.0 ps         +17.2 ps
``sts_irq_clear`` to ``irq_q``, SS setup   +122.8 ps        +48.8 ps         +43.7 ps
=========================================  ===============  ===============  ===============

16.4 Sign-off and own checks
----------------------------

The change is signed off by the three configurations listed below. Each
holds the locked limits and the goals of 1.5 on its outline, and
``[frozen]`` against its rebuilt 1.5 layout with
``keep = ["base_layers", "pins", "pin_order", "outline"]``. Equivalence
and the RTL checks read the patched copy.

===================================  =========  =====  ============================================
Configuration                        Outline    Grade  Goals
===================================  =========  =====  ============================================
``signoff/ccal_clear.toml``          Full size  1      Logic power at most 17.4 mW
``signoff/ccal_clear_grade2.toml``   Full size  2      Period at most 0.73982 ns, logic power at
                                                       most 19.1 mW
``signoff/ccal_compact_clear.toml``  Compact    1      Die at most 25,000 um2, logic power at most
                                                       17.4 mW
===================================  =========  =====  ============================================

From release 1.6 the committed views are held to the views written from
the changed layouts, by the grade 1 configuration of each outline, and the
faults of the own checks are planted in the changed layouts there. The
1.5 configurations no longer compare the views, and they and the
rehearsal configurations stay as they are and can be run by name. From
release 1.8 the release configurations compare the views again
(section 18.2).

The release's sign-off runs and their figures are in run 30.

``make metal-own-checks`` runs the outline's own checks on the changed
layout, its views, the patched copy and the change's sign-off folders,
then the equivalence of the changed netlist to the patched RTL, then the
cone comparison. ``make metal-own-`` with a check's name
(``metal-own-check-lef``) runs one of them. The spare flops that the
change takes join the cones of section 13.4. The 40 ps cone margin of
sections 13.4 and 14.4 binds a base layout, whose margin is there to be
spent by a change, so a changed layout is judged at 0 ps.
``make metal-cones-compare`` gives each cone path's setup slack on the
release and on the change, on the flow's extraction, at each grade of the
outline.

On sign-off's extraction the cones keep 20.4 ps on the full size at grade
2 (57.8 ps on the release) and 30.6 ps on the compact outline (49.4 ps),
both above 0 ps (runs 27 and 28). The next change that touches the flags'
clear has that room.

16.5 Bench
----------

The bench of 1.6 follows ``error_clear`` and ``irq_clear_only`` in every
run as it follows the error mask, and predicts each flag and ``sts_irq``
edge by edge by the rules of the interface document, section 5. It
predicts flags 0 and 1 from the beats that it injects, by the ingest's
framing and set rules, at the edge after the offending beat's transfer,
where the bench of 1.5 took them from the block. The new cases play inside
four of the existing twelve runs (``numerics``, ``mask_ingest``,
``mask_result`` and ``reset_solve``), so no run is added or replaced. They
clear each flag alone, meet events and ``sts_irq_clear`` with clears under
both values of ``irq_clear_only``, name every flag in packets that end
early or late, reset the block with ``irq_clear_only`` at 1, and play a
workload under the clearing sequences of 1.5 and 1.6, with events between
the read and the clear.

The targets that run the bench on the change are listed below.

=================================  ==============================================================
Target                             Runs
=================================  ==============================================================
``make metal-bench``               Every run once, the patched bench on the patched RTL
``make metal-bench-netlist``       Every run of the patched bench on the changed final netlist
``make metal-bench-1-5``           Every run of the 1.5 bench on the patched RTL or a netlist, so
                                   that each case of 1.5 is seen to pass on the changed block
``make metal-mutants-clear``       Mutants of the 1.6 logic, each on a copy of the patched RTL,
                                   each of which must fail the runs named with it
=================================  ==============================================================

Every run passed on the patched RTL and on both changed netlists, with the
bench of 1.6 and with that of 1.5, and each of the nine mutants failed the
runs named with it (runs 27 and 28). In the lost-event workload of
``numerics`` the sequence of 1.6 recorded all 42 flag rises that the bench
predicted, and that of 1.5 lost 5 of 64.

17 Release 1.7
==============

17.1 Narrow derivative
----------------------

A chip that takes every SRAM from the kit's fakeram7 family needs the block
on 256 x 32 memories. Release 1.7 adds this derivative, ``ccal`` with the
function of 1.6 on the full size's outline, pins, supply straps and keep-out,
built at grade 2 and signed off at both grades on one layout. Its abstract is
byte-equal to the full size's. The full-size and compact blocks of 1.6 stay as
released. The two blocks of the full-size outline in release 1.7 are compared
below.

========================  ==============================  ==============================
Item                      Full size                       Narrow
========================  ==============================  ==============================
Memories                  3 fakeram_256x64,               14 fakeram7_256x32,
                          2 fakeram_256x128,              1 fakeram7_128x64
                          1 fakeram7_128x64
Macro outlines            5,276.8 um2                     5,276.8 um2
Function                  1.6, in metal on the layout     1.6, from synthesis, every
                          of 1.4                          spare island free
Die, core, keep-out       Section 7.1                     The same
Grades                    1 and 2, built at 739.82 ps     The same
Sign-off                  ``signoff/ccal_clear.toml``,    ``signoff/ccal_narrow.toml``,
                          ``ccal_clear_grade2.toml``      ``ccal_narrow_grade2.toml``
Settings                  ``flow/outline_full.mk``        ``flow/outline_narrow.mk``
Build folder              ``build/ccal``                  ``build/ccal_narrow``
Views                     ``views/``                      ``views/narrow/``
Release digests           ``eco/clear_full_1_6.sha256``   ``eco/narrow_1_7.sha256``
========================  ==============================  ==============================

``make OUTLINE=narrow`` selects the derivative's settings for every stage,
check and view. Each store of section 3 is split into 32-bit slices, as
listed below. A 64-bit word of the capture and correlation stores holds two
32-bit halves, and a coupler word holds four complex Q1.15 entries, entry k
being the one that lane k reads.

==========================  =====================================  ==========================
Instance                    Macros                                 Slice k holds
==========================  =====================================  ==========================
``u_cap0``, ``u_cap1``,     Two fakeram7_256x32, ``u_macro_0``     Bits 32k+31:32k
``u_corr``                  and ``u_macro_1``
``u_cpl0``, ``u_cpl1``      Four fakeram7_256x32, ``u_macro_0``    Bits 32k+31:32k, the entry
                            to ``u_macro_3``                       that lane k reads
``u_ws``                    fakeram7_128x64 ``u_macro``            As in section 3
==========================  =====================================  ==========================

The wrappers in ``rtl/narrow`` keep the module names and ports of the full
size's. Every slice of a store takes the store's address, enable and write,
and its own 32 bits of write and read data. The model
``rtl/models/fakeram7_256x32.v`` behaves as the project's other models. A
write replaces the word, and the read data changes only on a read.

The derivative's RTL is a copy of ``rtl/`` with the two wrappers of
``rtl/narrow`` in place of the full size's, which ``make narrow-src`` writes to
``build/ccal_narrow/src`` with the reset simulation's bench beside it. Its
bench is the release's bench copy (section 18.4). ``LANES`` is 4. In release
1.7 synthesis at grade 2 gave 49,598 cells, of which 11,747 were registers,
against 47,251 for the RTL of 1.5 and 49,847 for the function of 1.6 with
every spare free on the full size's wrappers. The utilization of section 7.1
was 52.4 % at synthesis (51.7 % on the full size), 56.6 % placed and 57.7 %
final, inside the full size's band of 54 +- 4 %.

17.2 Floorplan
--------------

A 32-bit slice is 8.36 um wide, and a supply pair of section 8 is 4.2 um
from the west edge of its VSS strap to the east edge of its VDD strap. A
slice is therefore crossed by both nets only with its west edge within
4.16 um west of the pair's west edge. Each slice is placed centred on a pair,
unless the core edge stops it, with its M4 supply pins stacked to the pair.
Two slices that share a channel stand on supply pairs two pitches apart, so
the channel is two pitches less a slice, 13.24 um. The west one turns its pins
east and the east one keeps them west.

Lane k reads slice k of both coupler stores, so slice k of ``u_cpl0`` (R180)
and of ``u_cpl1`` (MX) face one channel on the south edge under lane k, read
data at the north end. The script (``flow/macros_narrow.tcl``, sourced by
``flow/macros.tcl``) takes for the four pairs the supply pairs that bring
their centres nearest their lanes' centres by least squares, each east of the
one before and all clear of the keep-out. The centres on the release layout
are listed below. The keep-out holds lane 3's pair 12 um west of its lane.

====  ============  ================
Lane  Lane centre   Coupler pair
      (um)          centre (um)
====  ============  ================
0     29.3          29.7
1     73.2          72.9
2     117.0         116.1
3     160.9         148.5
====  ============  ================

The three 256 x 64 stores were placed in two arrangements, which were
built from one grade 2 synthesis through placement, global routing and the
routed layout and compared (run 34). They are listed below.

=========  ===============================================================
Name       Arrangement
=========  ===============================================================
``lanes``  The stores in a column on the west edge, the capture pair at the
           top as on the full size, each store's slices facing one
           channel, ``u_ws`` on the north edge near the centre, the lane
           band from the column to 24 um short of the east edge (36.7 um a
           lane)
``rows``   The stores in a row along the north edge from the west corner,
           each store's slices facing one channel, ``u_ws`` beside the
           correlation store, the lane band from the west edge to 24 um
           short of the east edge (43.9 um a lane)
=========  ===============================================================

``rows`` is kept. Its register mean insertion was 168.6 ps at SS, inside the
full size's window of section 15.5 (166.2 +- 10 ps), where the tree of
``lanes`` put a fifth level of gates under the root and reached 190.6 ps.
Its wider lanes keep the operand columns clear of the accumulator columns,
and the lane operand family kept +16.4 ps at grade 2 on the flow's
extraction against +2.8 ps. Its store reads are shorter (the correlation
store's longest read net 51.3 against 128.6 um), because the stores stand
over the west half of the band, where the correlator and the normal-equation
unit read them. ``lanes`` had 119 fewer tracks over capacity, and both
routed without a violation. The regions of ``rows`` are listed below.

=================================  ===================================================
Region                             Contents
=================================  ===================================================
North edge, from the west corner   ``u_cap0``, ``u_cap1`` and ``u_corr``, each store's
                                   west slice MY (pins east) and east slice R0 (pins
                                   west) across one channel
North edge, east of ``u_corr``     ``u_ws`` (MY), pins east into the band, its back
                                   4 um from the correlation store's
South edge, under each lane        Coupler slice k of ``u_cpl0`` (R180) and ``u_cpl1``
                                   (MX) across a 13.24 um channel, read data at its
                                   north end
Between the two rows               The four lanes' sliced registers, 43.9 um a lane,
                                   the band ending 24 um short of the core's east edge
Southeast corner                   Keep-out as in section 7.2
=================================  ===================================================

The west slice of ``u_cap0`` stands at the core's west edge, so its channel
is 11.73 um. The pins, their edges, layers and order and the supply grid are
those of sections 7.3 and 8. The first floorplan check on ``rows`` found the
workspace's pins facing 4 um of space against the correlation store's back,
under the 8 um of a channel, and the workspace was turned to MY.

``scripts/check_floorplan.tcl`` judges each of the 15 macros: a strap of each
net across it, its orientation, a channel of at least 8 um before each pin
edge, coupler slice k under lane k and facing slice k of the other coupler
store, and the stores in their row. ``make check-narrow-bad`` shows it
failing on a slice moved off its strap, a slice turned and a slice removed.

17.3 Port buffers and store trees
---------------------------------

On this outline the timing-driven global placement took the port buffers of
four stream inputs out, and those ports then met logic directly, which
sign-off's electrical check (``port_buffers``) failed. The flow buffers the
ports after the hook ``flow/port_buffers.tcl`` is read, and the hook marks
each port net do-not-touch as soon as that step returns, so that every port
keeps its buffer through the later repairs (163 port nets, ``clk`` apart).

Slices placed under their lanes stand up to 150 um apart, and the capture
pair shares its address and write nets with other loads in the RTL. Before
the repair at placement, ``flow/sram_trees.tcl`` gives each address, enable
and write pin of a store that shares a net with other loads a buffer of its
own at the centre of the store's pins, so that the repair builds each
store's tree apart and balances it within the store (22 buffers on the
release layout). ``make sram-nets`` checks that each store's shared nets
reach its own slices alone and meet setup. Its figures at grade 2, on the
flow's extraction, are listed below.

==========  ======  ===========  ===========
Store       Slices  Shared pins  Worst setup
==========  ======  ===========  ===========
``u_cap0``  2       10           253.1 ps
``u_cap1``  2       10           317.2 ps
``u_corr``  2       10           123.1 ps
``u_cpl0``  4       10           216.8 ps
``u_cpl1``  4       10           117.2 ps
==========  ======  ===========  ===========

The read wiring of the release layout, by the floorplan trial script of
run 34 on its placed database, is listed below against the full size's.

========================================  ========================  ========================
Figure                                    Full size                 Narrow
========================================  ========================  ========================
Coupler read wiring, 256 nets             1,971 um, longest 18.1    2,275 um, longest 29.9
                                          um                        um
Workspace feedback, 64 nets               533 um, longest 40.7 um   884 um, longest 35.3 um
Correlation store, 64 nets                3,842 um, longest 126.2   1,276 um, longest 43.5
                                          um                        um
Tracks over the adjusted capacity after   991 on 867 edges          1,787 on 1,562 edges
the first global route
========================================  ========================  ========================

No edge of the global route is short of tracks, and the router ends with no
violation.

17.4 Constraints and clock tree
-------------------------------

The clocks, budgets, uncertainty, OCV, drivers and loads of sections 6 and
14 are unchanged. The SRAM derate of both modes now takes its cells by a
query on the kit's SRAM masters (``*/fakeram*``), where it named the three
masters of 1.6, so that the 256 x 32 macros take the 10 % derate and not the
5 % OCV. On the 1.6 blocks the query gives the same three masters, and their
layouts and views are unchanged. A chip takes the derivative's constraints
(``views/narrow/ccal_func.sdc``, ``ccal_func_grade2.sdc`` and
``ccal_shift.sdc``).

The tree takes the compact's two steps of section 15.4, the critical
families' gates on a shared leaf (``CCAL_SHARED_GATES = 1``) and the balance
by cell swaps with margins of 10 and 5 ps (``CCAL_TREE_BALANCE``). Its
register mean insertion must stay within the full size's window of
section 15.5. The delays from ``clk`` to the 11,747 registers on sign-off's
extraction are listed below.

======  ========  =========  ========  ==========  ===========
Corner  Min (ps)  Mean (ps)  Max (ps)  Spread      Window (ps)
                                       (ps)
======  ========  =========  ========  ==========  ===========
SS      156.8     168.7      181.2     24.4        166.2 +- 10
FF      105.4     115.2      126.6     21.2        107.9 +- 10
======  ========  =========  ========  ==========  ===========

The tree has 797 buffers and 152 clock gates, at levels 3 to 5 under the
root.

17.5 Timing, spares and chains
------------------------------

The release layout's timing on sign-off's extraction is listed below.

=========================================  =============  =============
Figure                                     Grade 1        Grade 2
=========================================  =============  =============
Setup, SS                                  +92.4 ps       +18.4 ps
Hold, FF                                   +8.4 ps        +8.4 ps
Cones of section 13.4, setup at SS         142.5 ps       68.5 ps
=========================================  =============  =============

The cones keep more than the 40 ps of section 14.4 at grade 2, the grade
that the layout is built for. SLVT is 12.9 % of the 54,197 logic cells
(15.8 % at placement). The 880 cells of the 40 spare islands stand on their
sites, and the farthest register lies 23.9 um from an island. The chains
hold 1,468 flops each on chains 0 to 6 and 1,467 on chain 7. The two
registers of 1.6 are flops of their own on the derivative, where the full
size's change carries them in two spare flops, so the chains hold two more
flops than the full size's.

17.6 Power and drop
-------------------

Sign-off counts for each macro its Liberty clock energy and the figure of
its master in the macro power table. The locked table names fakeram_256x64
and fakeram_256x128, masters that the derivative does not hold, and
sign-off's power and drop checks stop on it
(``power.macro_mw: fakeram_256x128 must be a macro of the layout``). Those
checks and the logic power goal stand open as tool rows in
``signoff/pending``. ``signoff/ccal_narrow_supply.toml`` and
``ccal_narrow_supply_grade2.toml`` run sign-off's power and drop checks
with the derivative's table and the 2 % limit of section 8. A 256 x 32 macro
takes 1.25 mW, half of a 256 x 64's 2.5 mW, which is the larger share (a
quarter of a 256 x 128's 4 mW would be 1.0 mW), and the workspace its
1.5 mW. The figures of the release layout are listed below.

=========================================  ============  ============
Figure                                     Grade 1       Grade 2
=========================================  ============  ============
Logic power at the workload, SS            17.21 mW      18.81 mW
Bar                                        17.4 mW       19.1 mW
SRAMs, Liberty clock energy and table      70.54 mW      75.50 mW
Sign-off total                             87.75 mW      94.31 mW
Static drop, VDD                           1.050 %       1.148 %
Static drop, VSS                           1.035 %       1.104 %
Drop with the SRAMs 10 % higher            --            1.263 %, 1.215 %
=========================================  ============  ============

The first floorplan of ``rows`` gave 94.2 mW at grade 2 with 75.5 mW of
SRAMs and a drop of 1.12 % on VDD and 1.22 % on VSS. The SRAM power is
about twice the full size's, but the drop is lower than the full size's
1.45 %, because every slice stands under a strap pair with stacks down to
its M4 supply pins. No lever was needed, and the M9 straps and the abstract
are unchanged.

17.7 Shared scripts and own checks
----------------------------------

The layout scripts and the own checks find the SRAM macros by query, with
the masters and their count from the outline's settings
(``CCAL_SRAM_MACROS``, ``CCAL_SRAM_COUNT``). This covers the geometry, the
macro placement, the pins, the slices, the spare grid, the flow check, the
floorplan check, the model check and the pictures. With these scripts every
outline rebuilds to its release digests (section 18.2). The 1.6 changed
layouts rebuild to digests of their own (``eco/clear_full_1_6.sha256``,
``eco/clear_compact_1_6.sha256``) at commit f074712, where ``make
metal-change-check`` holds them.

The derivative's own checks take the full size's figures of section 15.5,
given once in its settings file, with the macro rules of section 17.2. The
power breakdown and the drop bound read the stand-in configurations of
section 17.6. ``make check-abstract`` holds the derivative's abstract
byte-equal to the full size's committed one.

17.8 Bench and sign-off
-----------------------

``make OUTLINE=narrow bench`` plays each run of the release's bench
(section 18.4) once on the derivative's RTL, and ``make OUTLINE=narrow
bench-netlist`` on its final netlist. ``make OUTLINE=narrow mutants-change``
applies each mutant of the function changes to a copy of the derivative's RTL.
In release 1.7, with the bench of 1.6, every run passed on both at 434 cycles
a solve, and each of the nine mutants of section 16.5 failed the runs named
with it.

The derivative is signed off by the configurations listed below, with their
results in release 1.7.

==========================================  =====  =============================================
Configuration                               Grade  Result
==========================================  =====  =============================================
``signoff/ccal_narrow.toml``                1      SIGNOFF OPEN, 27 passed, open ``power``,
                                                   ``ir`` and the logic power goal on their
                                                   tool rows alone, faults 11 of 11, rebuilt
                                                   views 9 of 9
``signoff/ccal_narrow_grade2.toml``         2      SIGNOFF OPEN, 25 passed, the same open items
``signoff/ccal_narrow_supply.toml``         1      ``power``, ``ir`` and goals pass
``signoff/ccal_narrow_supply_grade2.toml``  2      ``power``, ``ir`` and goals pass
==========================================  =====  =============================================

The derivative is not signed off until sign-off takes the locked macro
power table on these memories.

17.9 Metal-only changes on the derivative
-----------------------------------------

The metal-only flow on the derivative runs at commit f074712, where
``make narrow-src`` applied the 1.6 patches to the derivative's copy
(section 18.5). There the flow takes the derivative's build folder
(``build/metal_narrow``), release digests, source patches, wrappers and
macros from its settings, so ``make OUTLINE=narrow metal-...`` makes the
change's copy as ``make narrow-src`` makes the derivative's sources. The
rehearsal's change of section 13.6 is rebased onto the 1.6 patches as a
function-only patch (``eco/narrow_rehearsal_rtl.patch``), the derivative's
``spare_used`` entries in a patch of their own
(``eco/narrow_rehearsal_spares.patch``) and a bench patch
(``eco/narrow_rehearsal_bench.patch``). Its ``mask_saturation`` run takes
the place of ``malformed``, whose case ``mask_ingest`` also plays, since
``numerics`` carries cases of 1.6. As in release 1.6, the path from
``sts_irq_clear`` to ``irq_q`` takes no new cell, and the change enters flag
3's rise gate by a net that its RTL keeps through synthesis
(``sat_event``). The route of a change on this outline is checked for short
parallel runs (``METAL_SHORT_RUN_ROUNDS = 6``).
``signoff/ccal_narrow_rehearsal.toml`` signs the rehearsal off at grade 1
with the base layers, pins, pin order and outline frozen. Its figures are in
run 36.

18 Release 1.8
==============

18.1 Function
-------------

Release 1.8 moves the function of release 1.6 (section 16), with
``error_clear`` and ``irq_clear_only``, into ``rtl/`` and ``model/``, so that
every outline is laid out from the tree's RTL and no change in metal is
needed to build it. The release also mends two defects, described below.

The reset synchronizer of the earlier releases set its port hold pair
asynchronously from ``rst_n``, which then reached ``s_axis_tready`` and
``m_axis_tvalid`` by paths that neither the flow nor sign-off timed and that
missed their bound on every layout of 1.6 and 1.7 (run 39). The synchronizer
is now three ordinary flops that assert synchronously, the two handshake
outputs are registers, and the port hold rises one edge before the internal
reset (section 6.2 and the interface document, section 6).

``sts_busy`` fell for one cycle when the last result beat of one set and the
coupler header of the next were transferred at one edge, because the ingest
counted a set as busy only once its header had set the set's stage. An
accepted correct coupler header now counts as busy from the edge after its
transfer (interface, section 5).

18.2 Layouts
------------

Every outline is laid out anew from ``rtl/``, the 256 x 32 derivative from
the copy with the wrappers of ``rtl/narrow`` that ``make narrow-src`` writes
(section 17.1). The abstracts are byte-equal to those of the previous
releases. The outlines are listed below.

==========  ==============  ==============================  ==========================  ======================================
Outline     Grades          Sign-off                        Release digests             Views
==========  ==============  ==============================  ==========================  ======================================
Full size   1 and 2, one    ``signoff/ccal.toml``,          ``eco/full_1_8.sha256``     ``views/``, ``build/ccal/views/``
            layout built    ``ccal_grade2.toml``
            at grade 2
Compact     1               ``signoff/ccal_compact.toml``   ``eco/compact_1_8.sha256``  ``views/compact/``,
                                                                                        ``build/ccal_compact/views/``
256 x 32    1 and 2, one    ``signoff/ccal_narrow.toml``,   ``eco/narrow_1_8.sha256``   ``views/narrow/``,
            layout built    ``ccal_narrow_grade2.toml``                                 ``build/ccal_narrow/views/``
            at grade 2
==========  ==============  ==============================  ==========================  ======================================

The abstract, timing models, constraints and chain description of each
outline are committed in the first of its view folders above, and its
release configurations hold them to the ones that ``make views`` writes to
the second. The GDS, the netlist and the parasitics are written to the
second alone. ``make release-digests`` writes the digests of an outline's
final DEF and netlist from its build, and ``make release-check`` holds every
rebuild to them. The derivative's power and drop are measured by the
configurations of section 17.6.

No metal-only change is made on these layouts, so all 40 spare islands of
each are free. The chains hold 11,746 flops on every outline. Chains 0 and 1
hold 1,469 and chains 2 to 7 hold 1,468, with the 80 spare flops, the two
registers of release 1.6 (``ctrl_irq_clear_only`` and ``commit_ctrl_q``) and
the synchronizer's three flops all on chains (section 9.3). The order is new
on every outline.

18.3 Compact clock tree
-----------------------

On the compact outline the tree balance of section 15.4 speeds up every
clock cell whose registers take the clock more than 2 ps after the
registers' mean, where it took 5 ps (``CCAL_TREE_BALANCE = 10 2``). On the
1.8 layout the tree builder put 37 of the 152 gates at the fifth level,
against 5 on the layout of 1.7, and with margins of 10 and 5 ps the register
mean insertion at SS reached 171.69 ps on sign-off's extraction, over the
compact's ceiling of 170.5 ps. With 10 and 2 ps it is 170.05 ps. The
derivative keeps 10 and 5 ps (section 17.4).

18.4 Bench and checks
---------------------

The release's bench is the locked bench ``tb/ccal_tb.sv`` with two patches
applied to a copy: ``eco/clear_bench.patch``, the cases of release 1.6
(section 16.5), and ``tb/busy_reset.patch``, which judges the ports by the
reset edges of the interface, section 6, and checks ``sts_busy`` after every
edge against the sets in the block. ``make bench-src`` writes the copy,
which every outline shares, to ``build/bench``, and ``make design-files``
writes each outline's sign-off design files, naming its RTL, the bench copy
and its macros. The targets below take the outline from ``OUTLINE`` like every
other.

=========================  ======================================================================
Target                     Runs
=========================  ======================================================================
``make bench``             Every run of the bench once on the outline's RTL, at 434 cycles a solve
``make bench-netlist``     Every run of the bench on the outline's final netlist
``make mutants-change``    The nine mutants of release 1.6 and four of release 1.8, each on a copy
                           of the outline's RTL, each of which must fail the runs named with it,
                           or the reset simulation for the mutant that resets the logic at the
                           edge at which the ports close
``make model-tests``       The reference model's tests
``make reset-paths``       Every path from ``rst_n`` on the final netlist and extraction
``make reset-paths-bad``   ``make reset-paths`` on a small netlist of the old port hold pair,
                           which must fail on both handshake outputs
=========================  ======================================================================

``make reset-paths`` is an own check of every outline. It runs the timer with
the set and clear arcs of flops enabled, which the flow and sign-off leave
off, in each mode and grade that the outline is signed off in, at SS and FF.
It fails if ``rst_n`` reaches ``s_axis_tready`` or ``m_axis_tvalid``, or if a
path from ``rst_n`` is unconstrained or misses its bound.

``make signoff`` writes the bench copy, builds the three layouts from clean
folders and holds each to its release digests, then runs every sign-off
configuration, each outline's own checks with the bench on its final
netlist, and once the model tests, the bench and the mutants. The release's
sign-off runs and their figures are in run 40.

18.5 Metal-only flow
--------------------

The metal-only flow of sections 13.5, 15.6, 16.3 and 17.9 stays in the tree
but outside the build and CI. This covers ``eco/metal*.mk`` and the other
make files of ``eco/``, the patches of release 1.6 other than the bench's,
the rehearsals' patches and the configurations ``signoff/ccal_clear.toml``,
``ccal_clear_grade2.toml``, ``ccal_compact_clear.toml`` and those of the
rehearsals. The flow runs at commit f074712, on the released layouts up to
1.7. Before it can change a 1.8 layout, it must be given the outline's 1.8
digests, and the rehearsal patches must be rebased onto the RTL of 1.8,
which is still open.

18.6 Figures
------------

The figures of the release layouts are listed below.

Where two figures are given, they are those of grade 1 and grade 2.

=====================================  =================  =============  =================
Figure                                 Full size          Compact        256 x 32
=====================================  =================  =============  =================
Setup, SS                              +84.6, +10.7 ps    +25.1 ps       +87.5, +13.5 ps
Hold, FF                               +9.5 ps            +9.3 ps        +9.8 ps
Hold, SS                               +22.5 ps           +26.6 ps       +27.1 ps
Setup in shift mode, SS                +95.2, +21.2 ps    +74.1 ps       +94.1, +20.1 ps
Cones of section 13.4                  124.9, 50.9 ps     70.3 ps        122.6, 48.7 ps
Logic power at the workload            17.04, 18.61 mW    16.59 mW       17.30, 18.90 mW
Static drop, worst rail                1.50, 1.64 %       1.43 %         1.24, 1.36 %
Drop with the SRAMs 10 % higher        1.81 % (grade 2)   1.57 %         1.50 % (grade 2)
Register mean insertion, SS and FF     173.1, 112.3 ps    170.1, 111.7   171.3, 112.1 ps
                                                          ps
Synthesized cells                      47,935             45,952         48,049
Placed logic cells, SLVT share         52,997, 15.8 %     50,628,        52,840, 15.3 %
                                                          10.0 %
Utilization, placed and final          56.0, 57.1 %       67.5, 69.1 %   56.2, 57.3 %
Farthest register from a spare island  24.2 um            22.3 um        23.8 um
=====================================  =================  =============  =================

The derivative's power and drop are those of its stand-in configurations
(section 17.6). The cones of every layout keep the 40 ps of section 14.4
at the grade that it is built for. The full size's grade 2 setup is 5.1 ps
below that of the 1.7 layout and its hold at FF 2.1 ps above.
