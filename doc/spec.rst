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
wrappers. The units and their planned sizes are listed below.

==================  =====================  ==============================================  ========
Unit                Module                 Job                                             Cells
==================  =====================  ==============================================  ========
Ingest              ``ccal_ingest``        Packet parsing, sets, stores, control           2,500
Correlator          ``ccal_corr``          Pilot despreading of both captures              1,500
Normal-equation     ``ccal_neq``           Row scaling, Gram accumulation, drain           4,000
Lanes               ``ccal_lane``          Complex 18 x 18 multiply-accumulate, LANES      26,000
Reciprocal          ``ccal_recip``         Pivot reciprocal and pivot test                 6,000
Solver              ``ccal_solver``        LDL^H, substitutions, results                   (above)
Output              ``ccal_output``        Result buffer and ``m_axis``                    1,000
Status              ``ccal_status``        Flags, group, interrupt                         (above)
Wrappers            ``ccal_sram_*``,       Kit macros and cells
                    ``ccal_clock_gate``,
                    ``ccal_reset_sync``
==================  =====================  ==============================================  ========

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

|C| <= 32,768 sqrt(2) and |r18| <= 65,536.5, so each part of a(p, k) is at
most 92,683 in magnitude and fits 18 bits without saturation.

4.4 Normal equations
--------------------

G(j, k) = sum over p of conj(a(p, j)) a(p, k) for 0 <= j <= k <= 7 (36 entries)
and b(j) = sum over p of conj(a(p, j)) y18(p) (8 entries), accumulated exactly
in 40-bit registers. Each part of a term is at most |a(p, j)| |a(p, k)|, and
|a| is at most 2^15 sqrt(2) x 2^16 / 2^15 = 2^16.5, so a term is at most 2^33
and the sum of 16 terms at most 2^37. No 40-bit accumulator overflows for any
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
(11 cycles), so 208 lane cycles a solve, followed by a scan of 11 cycles for
the block exponent and 44 workspace writes to drain G18 and b18.

The solver works through one workspace access a cycle. The factorization
reads the 36 entries of G and the 84 earlier E values that its sums need,
and writes back 36 results; the substitutions read b and the 28 values of E
that make the back substitution's L. That is about 190 accesses. Its 176
complex products go to the lanes, one a cycle, and take priority over the
normal-equation unit.

The budget per solve at LANES = 4 is given below.

=============================================================  ==========
Item                                                           Cycles
=============================================================  ==========
Normal-equation work, lanes alone                              about 210
Solver, with 8 pivots at 20 cycles or less                     400 or less
Sum of both units' lane cycles (the lanes are shared)          about 420
Group boundary, the last subband's correlation (32 cycles)     about 40 per group
Average per solve, sustained                                   480 or less
=============================================================  ==========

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

``rst_n`` is synchronized by two flip-flops in ``ccal_reset_sync``, which
assert the internal reset asynchronously and release it after the second
rising edge of ``clk``. They are the only flip-flops with an asynchronous set.
Every other control register takes the internal reset as a synchronous reset,
because no ASAP7 scan flip-flop has an asynchronous reset. The internal reset
is ORed into the enable of every clock gate, because a gated register would
not otherwise clock its reset in, and it forces ``s_axis_tready`` and
``m_axis_tvalid`` low at once. Datapath registers whose contents are always
written before they are read take no reset.

The minimum reset length is set by the registers that must take the reset at
an edge. A gated register needs the gate's latch to open (the low phase after
the first edge) and then an edge, which is 2 rising edges while ``rst_n`` is
low. Every handshake and pipeline valid bit is a reset register, so nothing
longer must be cleared. The block requires 8 edges, which leaves margin for
the asynchronous edge and for the simulator's random start state. After
``rst_n`` rises, the internal reset falls after the second rising edge, and
``s_axis_tready`` rises after the third.

7 Floorplan
===========

The floorplan is derived in the implementation notes from the data flow, west
to east: capture buffers and correlation store on the west edge, coupler stores
on the south edge, lanes above them, and the solver, reciprocal, workspace and
output east of the coupler pair, north of the keep-out in the southeast corner.
