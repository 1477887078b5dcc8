.. ----------------------------------------------------------------------
.. interface.rst    Ports, packets, registers and results of ccal
.. ----------------------------------------------------------------------

=============================
Organettor-CCAL interface
=============================

1 Overview
==========

The block ``ccal`` takes configuration packets and loopback captures on an
AXI4-Stream input (``s_axis``), solves for the eight complex responses of each
group of four antenna chains in each of eight subbands, and sends the
responses on an AXI4-Stream output (``m_axis``). A status group reports
progress and errors to the radio controller. Everything is synchronous to
``clk``. Arithmetic is defined in the specification (Organettor-CCAL
specification, section 4), and every result is bit-exact against the
reference model.

2 Ports
=======

Every output is driven directly by a register, ``s_axis_tready`` and
``m_axis_tvalid`` included, so every output changes only at a rising edge of
``clk``. Inputs are registered before they reach any logic, except
``m_axis_tready`` (the load enable of the output register) and
``sts_irq_clear`` (the clear of the status registers). ``rst_n`` reaches only
the first flip-flop of the reset synchronizer (section 6). The ports are
listed below.

=================  ===  =====  =====================================================
Port               Dir  Width  Function
=================  ===  =====  =====================================================
``clk``            in   1      Clock, 1,228.8 MHz in functional mode
``rst_n``          in   1      Asynchronous reset, active low
``s_axis_tdata``   in   64     Input stream data
``s_axis_tvalid``  in   1      Input stream valid
``s_axis_tlast``   in   1      Last beat of a packet
``s_axis_tready``  out  1      Input stream ready
``m_axis_tdata``   out  64     Result beat
``m_axis_tvalid``  out  1      Result valid
``m_axis_tlast``   out  1      Last beat of a solve (unknown 7)
``m_axis_tready``  in   1      Result ready
``sts_busy``       out  1      A set is held somewhere in the block
``sts_group``      out  4      Group of the last solve that left completely
``sts_error``      out  4      Sticky error flags (section 6)
``sts_irq``        out  1      Interrupt, sticky until cleared
``sts_irq_clear``  in   1      Clears ``sts_irq``, and ``sts_error`` while
                               ``irq_clear_only`` is 0 (section 5)
``scan_en``        in   1      Scan shift enable, 0 in functional mode
``scan_in``        in   8      Scan chain inputs
``scan_out``       out  8      Scan chain outputs
=================  ===  =====  =====================================================

A transfer on either stream takes place at a rising edge of ``clk`` where
``tvalid`` and ``tready`` are both high. ``s_axis_tready`` may depend on the
pending beat, so a source must hold ``tvalid`` and the beat stable until the
transfer. ``m_axis_tvalid`` never falls, and ``m_axis_tdata`` and
``m_axis_tlast`` never change, before the transfer of the beat.

3 Input packets
===============

3.1 Header
----------

Every packet starts with a header beat and ends with ``s_axis_tlast`` on its
last payload beat. The header fields are given below.

=======  ==========  ===========================================================
Bits     Field       Meaning
=======  ==========  ===========================================================
63:48    sync        Must be ``16'hCA1B``
47:44    type        1 control, 2 coupler matrix, 3 reference capture,
                     4 loopback capture; any other value is unknown
43:40    group       Group g of the antenna chains (0 to 15); ignored for control
39:16    (unused)    Ignored
15:0     length      Number of payload beats that follow the header
=======  ==========  ===========================================================

The required payload lengths are 1 beat for control, 512 for a coupler matrix
and 256 for each capture. A packet is correct only if its sync word, type and
length are correct and ``s_axis_tlast`` is high on exactly the last payload
beat, and on no earlier beat.

3.2 Control packet
------------------

The payload beat of a control packet holds the control registers and, from
release 1.6, one action. The ingest registers each beat before it decodes it
(section 2), so the values commit at the rising edge after the transfer of the
correct last beat, and act from the edge after that commit. The fields and
their values after reset are listed below.

=======  ==================  ==========  ================================================
Bits     Field               Reset       Meaning
=======  ==================  ==========  ================================================
3:0      ``pivot_shift``     6           m of the relative pivot test (spec section 4.6)
16:8     ``pilot_seed``      9'h1FF      Start state of the pilot sequence (spec
                                         section 4.2)
32       ``irq_done_en``     1           Interrupt at the end of each group
33       ``irq_error_en``    1           Interrupt when an error flag rises
37:34    ``irq_error_mask``  4'b0000     Bit i at 1 keeps a rise of error flag i from
                                         setting ``sts_irq`` (release 1.1)
45:42    ``error_clear``     not stored  Bit i at 1 clears error flag i at the edge at
                                         which the packet's values act (release 1.6)
46       ``irq_clear_only``  0           At 1, ``sts_irq_clear`` clears ``sts_irq``
                                         alone and leaves every flag (release 1.6)
=======  ==================  ==========  ================================================

All other bits are ignored. Release 1.0 ignores bits 37:34 as well, so a
source that leaves them at 0 sees the block of 1.0, cycle for cycle, and a
source that wrote other values there sees flags masked in 1.1. Releases 1.0
to 1.5 ignore bits 46:42. With those bits at 0 in every control packet the
block of 1.6 is the block of 1.5, cycle for cycle, and a source that wrote
anything there sees a change.

``irq_done_en``, ``irq_error_en``, ``irq_error_mask`` and ``irq_clear_only``
are global and act on every set. A set takes a copy of the
committed ``pivot_shift`` and ``pilot_seed`` when its coupler header is
transferred, and keeps that copy through correlation, normal equations and
solving. A control packet therefore changes the arithmetic only of sets whose
coupler header arrives after its last beat.

``error_clear`` is an action, not a setting. It acts once, at the edge at
which the packet's values act, and a later packet with the bit at 0 clears
nothing (section 5). A control packet that ends early or late commits nothing
and clears nothing (section 3.6).

3.3 Coupler matrix packet
-------------------------

A coupler matrix holds C(p, k) for the 16 paths p and 8 unknowns k of each of
the 8 subbands s of one group, as Q1.15 complex entries. The 512 payload beats
form 256 words of 128 bits, two beats a word, low half first. Word
w = 2 (16 s + p) + h holds unknowns k = 4 h to 4 h + 3. Entry k sits at word
bits [32 e + 15 : 32 e] (real part) and [32 e + 31 : 32 e + 16] (imaginary
part), where e = k - 4 h. Payload beat 2 w carries word bits 63:0 and beat
2 w + 1 carries bits 127:64.

Unknowns 0 to 3 are the transmit responses of chains 4 g to 4 g + 3, and
unknowns 4 to 7 their receive responses.

3.4 Capture packets
-------------------

A capture holds 4 tones for each path and subband, as Q1.15 complex samples,
two tones a beat. Payload beat w = 2 (16 s + p) + h holds tone 2 h at bits 31:0
and tone 2 h + 1 at bits 63:32, each with the real part in the low 16 bits. The
reference capture gives the reference correlations r(p, s) and the loopback
capture the loopback correlations y(p, s).

3.5 Sets and their order
------------------------

The block solves complete sets only. A set of group g is a correct coupler
matrix packet of group g, then a correct reference capture of group g, then a
correct loopback capture of group g. Control packets may stand anywhere, also
between the packets of a set, and do not disturb it. The ingest keeps the
following rules.

* A coupler header starts a new set. If a set was in progress it is dropped.
* A reference capture header continues the set only if the set holds its
  coupler matrix and nothing more, and the groups match. A loopback capture
  header continues it only if it also holds the reference capture, and the
  groups match.
* A capture header that passes the header checks of section 3.6 but does not
  continue a set drops the set in progress, if any, and the packet is
  discarded without error flag 0.
* A packet of the set that is not correct (truncated, too long, wrong length
  field) drops the set, and so does a coupler or capture header of any group
  that fails the header checks.
* A coupler packet that is not correct sets error flag 1 even with no set in
  progress.
* A beat without the sync word, a packet of unknown type and a control packet
  that is not correct leave the set in progress alone.

Dropping a set frees the stores it had taken and sets error flag 1. Only the
group of the dropped set is lost; a correct later set of any group is solved
normally.

3.6 Framing, errors and back-pressure
-------------------------------------

After a reset, and after any error, the ingest discards beats up to and
including the next beat with ``s_axis_tlast`` high. The discard after an error
starts with the offending beat, so a packet that ends early is followed
directly by a header. The ingest takes a beat as a header only if the beat
carries the sync word. A source must therefore send one beat with
``s_axis_tlast`` high (any data) after each reset of the block before its
first packet.

Error flag 0 is set by: a missing sync word where a header is expected, an
unknown type, a wrong length field, a header beat with ``s_axis_tlast`` high,
and a packet that ends early or runs past its length. A packet that runs past
its length is flagged at the beat where ``s_axis_tlast`` was due. Discarded
beats set no flag.

A coupler matrix needs a free coupler store (the block has two; a store is
taken from its coupler header until the normal-equation unit has read the
group for the last time). A reference capture that continues a set needs both
capture buffers, which are free once the correlator has read the previous set.

``s_axis_tready`` is decided before the beat at its edge is seen (section 2).
While a header could need a store that is taken (both coupler stores taken and
no set left open, or the capture buffers taken while a set loads or holds its
coupler matrix alone), ``s_axis_tready`` can therefore be low for up to two
edges at any beat that can be a header, which is the beat after one with
``s_axis_tlast`` high or after the last beat that a length field gives, and at
the first and the last payload beat of a packet. A header whose store is taken
is held until the store is free. A header that follows a packet that ended
early or a discarded packet can be taken even then, and its first payload beat
is held instead until the store is free. Otherwise payload beats are taken at
one a cycle and discarded beats at full rate. No beat is lost, changed or
reordered.

4 Results
=========

Each solve (group g, subband s) produces one packet of eight beats on
``m_axis``, unknowns 0 to 7 in order, with ``m_axis_tlast`` on unknown 7. Solves
leave in the order in which their sets completed, subbands in ascending order.
The result beat is described below.

=======  ==========  =========================================================
Bits     Field       Meaning
=======  ==========  =========================================================
23:0     x_i         Real part of the response, Q3.21, saturated
47:24    x_q         Imaginary part of the response, Q3.21, saturated
63:48    tag         Described below
=======  ==========  =========================================================

The tag fields are listed below.

=======  ====================================================================
Bits     Meaning
=======  ====================================================================
15:12    Group g
11:9     Subband s
8:6      Unknown k
5        A pivot of this solve was flagged (spec section 4.6)
4        The pivot of unknown k itself was flagged
3        x_i saturated
2        x_q saturated
1        A value of the factorization saturated (E or L)
0        A value of the substitutions saturated (z, w or x)
=======  ====================================================================

Bits 5, 1 and 0 describe the whole solve and are the same on its eight beats.
Every x(i), x(0) included, counts towards bit 0.

The block buffers two solves of results (16 beats). With ``m_axis_tready`` low,
solving stops once the buffer and the solver's own results are full, and the
input stream stops when its stores are taken. No result is lost or changed by
back-pressure of any length.

With at least four solves waiting on complete sets when a stall of
``m_axis_tready`` ends, the first beat of the fourth of them is valid within
300 cycles of the first edge with ``m_axis_tready`` high, as long as it stays
high, if the stall has lasted at least 2,053 cycles (2,370 and 1,925 cycles in
builds with the size parameter ``LANES`` at 3 and 5 in place of 4). The stall
is counted from the later of its first edge with ``m_axis_tready`` low and the
transfer of the last loopback beat of the set that holds the fourth solve
(specification, section 5.4).

5 Status
========

The status outputs are registers, described below.

=================  ==========================================================
Output             Meaning
=================  ==========================================================
``sts_busy``       High while any set is in progress at the ingest, waits,
                   or is being correlated, accumulated or solved, or while
                   result beats wait in the buffer
``sts_group``      Group of the last result beat with ``m_axis_tlast`` that
                   was transferred; 0 after reset
``sts_error``      Sticky flags: 0 malformed packet, 1 set dropped,
                   2 pivot flagged, 3 saturation
``sts_irq``        Sticky interrupt
=================  ==========================================================

``sts_busy`` is high from the first rising edge after the transfer of a
correct coupler header until the first rising edge after the transfer of the
set's last result beat (unknown 7 of subband 7), or, for a set that the ingest
drops, until the first rising edge after the edge that sets flag 1. With
several sets in the block it stays high until the last of them ends, also
where the last result beat of one set and the coupler header of the next are
transferred at one edge.

Flags 0 and 1 are set at the first rising edge after the offending beat's
transfer, and flags 2 and 3, the done interrupt and ``sts_group`` at the first
rising edge after the result beat's transfer. Flag 2 is set by a result beat
whose tag bit 5 is high, and flag 3 by one with any of tag bits 3 to 0 high. A
flag is set in this way whatever the interrupt settings. ``sts_irq`` is set
when a flag rises while ``irq_error_en`` is 1 and its bit of
``irq_error_mask`` is 0, and when the result beat of unknown 7 of subband 7 is
transferred while ``irq_done_en`` is 1. A flag rises at an edge where its
event occurs and the flag is either not set before that edge or cleared at it.
The enables, the mask and ``irq_clear_only`` are taken as committed before
that edge. Only a rise interrupts, so unmasking a flag that is already set
raises nothing, and masking it clears nothing.

While ``sts_irq_clear`` is high at a rising edge, ``sts_irq`` is cleared at
that edge, and so is every flag while ``irq_clear_only`` is 0. From release
1.6, with ``irq_clear_only`` at 1, ``sts_irq_clear`` clears ``sts_irq`` alone
and the flags keep their values. Releases 1.0 to 1.5 clear every flag.

From release 1.6, bit i of ``error_clear`` clears flag i at the edge at which
its packet's values act (section 3.2). On that flag it has exactly the effect
that ``sts_irq_clear`` has. The flags that it does not name are untouched, and
it never clears ``sts_irq``. With ``sts_irq_clear`` and ``error_clear`` at one
edge, the named flags are cleared whatever ``irq_clear_only`` holds.

At a clearing edge the event wins. An event at the same edge sets its flag and
counts as a rise, so an unmasked one sets ``sts_irq`` and a masked one sets its
flag alone. At an edge with ``sts_irq_clear`` high this holds for every flag,
as in releases 1.0 to 1.5, and ``irq_clear_only`` does not change it. An
unmasked event then sets ``sts_irq`` even on a flag that was set before and is
kept.

The cases of one flag i at one edge are listed below, with ``irq_error_en`` at
1 and no other event that sets ``sts_irq``. The ``error_clear`` column gives
bit i of a control packet whose values act at that edge, and is 0 at every
other edge. Read with ``error_clear`` and ``irq_clear_only`` at 0, the table
gives releases 1.0 to 1.5. With ``irq_error_en`` at 0 no flag sets
``sts_irq``, which is then 0 after an edge with ``sts_irq_clear`` high and as
before otherwise.

=====  ======  ====  =================  ===============  ==================  =========  ===========
Event  Flag    Mask  ``sts_irq_clear``  ``error_clear``  ``irq_clear_only``  Flag       ``sts_irq``
       before                                                                after      after
=====  ======  ====  =================  ===============  ==================  =========  ===========
0      any     any   0                  0                any                 as before  as before
0      any     any   0                  1                any                 0          as before
0      any     any   1                  0                0                   0          0
0      any     any   1                  0                1                   as before  0
0      any     any   1                  1                any                 0          0
1      0       0     0                  any              any                 1          1
1      0       1     0                  any              any                 1          as before
1      1       0     0                  0                any                 1          as before
1      1       0     0                  1                any                 1          1
1      1       1     0                  any              any                 1          as before
1      any     0     1                  any              any                 1          1
1      any     1     1                  any              any                 1          0
=====  ======  ====  =================  ===============  ==================  =========  ===========

5.1 Reading and clearing
------------------------

From release 1.6 a controller that sets ``irq_clear_only`` to 1 loses no
event between its read of the flags and their clear. It reads and clears in
the steps below.

1. Take the interrupt and read ``sts_error``.
2. Raise ``sts_irq_clear``, which clears ``sts_irq`` alone.
3. Read ``sts_error`` again.
4. Send a control packet whose ``error_clear`` names the flags set at the
   second read, under the rule below.

An event between the first read and the clear keeps its flag set and is seen
at the second read. An event after the clear raises a new interrupt, unless
its flag is still set. Only such a repeat of a flag that is already set goes
unrecorded, as a sticky flag implies. An interrupt raised between the clear
and the second read can find its flag already cleared by step 4.

The controller cannot see at the ``sts_*`` ports when a clear has acted, and
a control packet can wait in the stream behind a coupler packet or a full
store (section 3.6). Two clears of one flag in flight can therefore erase a
rise between them. The first acts, the flag rises again, and the second
clears it before it is read. The controller sends a clear naming flag i only
after every earlier clear naming flag i has acted, and otherwise leaves flag i
out, so that it stays set for the next read. A clear has acted at the second
rising edge after the transfer of its packet's last beat, which the stream's
source sees.

With ``irq_clear_only`` at 0, its reset value, ``sts_irq_clear`` clears every
flag and the interrupt together, and the sequence of releases 1.0 to 1.5
stands. A controller reads ``sts_error`` when it takes an interrupt and raises
``sts_irq_clear`` after the read. With flags masked, the done interrupt gives
one interrupt for each group, at which the masked flags can be read and
cleared in the same way. An event that sets a flag between the read and the
clear is lost. A controller that polls masked flags without an interrupt
should therefore clear only when it takes an interrupt, not after each poll,
since a clear after a poll also erases an unmasked flag that rose one edge
before it.

6 Reset
=======

``rst_n`` is asynchronous and active low. It is sampled at rising edges of
``clk`` through a synchronizer of three flip-flops, and must be sampled low
by at least 8 edges (specification, section 6.2). The edges of a reset are
listed below. E is the first rising edge that samples ``rst_n`` low, which is
the first or the second edge after its fall, and R = E + L is the first that
samples it high again, L being 8 or more.

==============  ================================================================
Edge            Effect
==============  ================================================================
E to E + 2      Both streams can still transfer. A beat taken at these edges
                is dropped by the reset, and a result beat transferred at them
                has left the block.
E + 2           ``s_axis_tready`` and ``m_axis_tvalid`` are low after this edge
E + 3 to R + 1  The logic takes the reset
E + 3 to R + 2  No transfer on either stream. After each of these edges
                ``sts_busy`` and ``sts_irq`` are low and ``sts_group`` and
                ``sts_error`` are 0.
R + 2           The logic acts again. ``s_axis_tready`` is high after this edge
                when the block can take a beat.
R + 3           First edge at which ``s_axis`` can transfer
==============  ================================================================

A reset drops every set and every result that has not left, and clears the
control registers to their reset values. The SRAM contents are kept but are
never used after a reset: every store is marked empty.

At power-up every output is unknown until the clock has sampled ``rst_n``
low. ``s_axis_tready`` and ``m_axis_tvalid`` are low after E + 2 and the
status outputs after E + 3, and in a four-state simulation they are X until
then.

7 Contention
============

The table below gives the outcome wherever two requests can meet on one
resource. Outside the status flags, none of them is visible at the ports
except as timing.

==============================  ============================================================
Resource                        Outcome
==============================  ============================================================
Lane slots                      The solver wins; the normal-equation unit waits a cycle
Workspace port                  The solver wins; the drain of the next Gram matrix waits
Workspace halves                A half is written by the drain only after the solver has
                                passed all eight results of its previous solve to the
                                output buffer
Correlation store port          The normal-equation unit's read wins; the correlator waits
Correlation store contents      The correlator writes subband s of a new group only after
                                the normal-equation unit has read subband s of the previous
                                group for the last time
Coupler store, loading          A coupler matrix is written only into a free store; the
                                active store is never written
Capture buffers                 A reference capture is accepted only when both buffers are
                                free
Control commit against a set    A set uses the values committed before its coupler header
Clear against a status event    The event wins over ``sts_irq_clear`` and ``error_clear``
                                alike, and a masked event sets only its flag (section 5)
Port clear and packet clear     At one edge the named flags are cleared, and every flag
                                while ``irq_clear_only`` is 0 (section 5, release 1.6)
Two clears of one flag          Each acts at its own edge, so the second erases a rise
                                between them, and the controller keeps one in flight
                                (section 5.1, release 1.6)
Reset against a transfer        No port accepts a transfer while its logic is in reset
                                (section 6)
==============================  ============================================================

The order of solves between sets is fixed by the order of the sets. Within a
solve, the order of internal operations is free, because the results depend
only on the arithmetic of the specification.
