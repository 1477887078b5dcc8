.. ----------------------------------------------------------------------
.. run31_dr79_equivalence.rst    Equivalence of the first compact mapping
.. ----------------------------------------------------------------------

========================================================
Run 31: equivalence checks on the first compact mapping
========================================================

1 Fault input
=============

The compact outline's first mapping of release 1.6 (run 28) is kept as a
fault input, so that the equivalence checks can be judged on a netlist
that the change's bench is known to fail. The patch
``tests/faults/dr79_first_mapping.patch`` takes the second pass of the
joint fix out of a copy of ``eco/cones.py`` and gives the copy of
``eco/clear_spares_compact.patch`` the spare_used entries of that
mapping (25 spares over islands 11, 13, 14, 19 and 23). ``make
OUTLINE=compact metal-first-mapping`` (``eco/proof.mk``) builds the
patched RTL copy, both syntheses, the cones and the map in
``build/dr79``, applies the edit list to the release database, and
writes the netlist and DEF of the edited database. The new nets are left
unrouted, since routing changes no connection. Written the same way,
the released change's edited database gives its final netlist byte for
byte but for the writer's header line.

The edit is that of the first layout of run 28::

    metal edit: 173 entries (23 net, 75 connect, 75 disconnect), 56 nets to route, 23 removed
    metal edit: spares used: flop 2, inv 5, nand 4, nor 13, oai 1

With the header line put back, the netlist has the digest of the first
layout's ``6_final.v`` in the change log of run 28 (``f7201522``). It differs
from the released netlist at one pin: flag 1's kept gate (``_080705_/A``)
keeps its old net, where the release gives it ``u_status.error_left[1]``.
The change's bench on it (``make OUTLINE=compact metal-first-bench``)
passes ten runs and fails ``mask_ingest`` as in run 28::

    bench: error at cycle 15985: sts_irq 0, expected 1 (clear 0, flags 0011 to 0011, mask 0001, done 0)
    case clear_event flag 1 unmasked, flag 1 before: FAIL (seen 1)

2 Sign-off's logic checks
=========================

The configuration ``tests/cases/dr79_first_mapping.toml`` names the
first mapping's DEF, the synthesized patched RTL with that mapping's
spare_used entries, and the patched copy. Only the logic checks apply
to a layout with unrouted nets::

    signoff run tests/cases/dr79_first_mapping.toml --only equiv,rtl -j 4 --out build/dr79/signoff

Both checks name the interrupt register::

    FAIL  equiv        5 of 6 items passed, 146 s
            fail registers: 1 of 11745 registers' next states differ from the synthesised netlist: u_status.irq_q
    FAIL  rtl          5 of 6 items passed, 548 s
            fail registers: 1 of 11696 registers' next states differ from the RTL: u_status.irq_q

Sign-off therefore does catch the first mapping. It never ran on that
layout in run 28. The one sign-off run of the change on the compact in
run 28 read the corrected layout (run 28, section 5), and its folder was
written after the corrected layout's final step. No equivalence run of
the first layout is logged either. The only check logged on its netlist
is the change's bench, which failed. The statement in run 28, section
1, that the first layout passed every sign-off check is not borne out by
any log.

3 Own equivalence
=================

``make OUTLINE=compact metal-first-equiv`` runs ``metal-equiv`` on the
first mapping's netlist with 8 threads, the spare flops renamed after
their registers as for the release. The check gave no proof after 8.2
minutes, and so failed::

    renamed u_spare[13].u_island.g_flop_0.u_flop_0 to u_ingest.commit_ctrl_q$_DFF_P_
    renamed u_spare[14].u_island.g_flop_0.u_flop_0 to u_ingest.ctrl_irq_clear_only$_DFFE_PP_
    equivalence: FAIL (undecided, exit 2: no proof and no difference)

The checker found no relation between the registers, and named neither
a difference nor ``u_status.irq_q``. On the released netlist it proved
equivalence in about a minute (the own checks of run 28). The own check
did not pass the fault, so it was left as it is. Its failure is correct
but says little, and the register must be found with sign-off or the
bench.

4 Proof in the map
==================

The map (``eco/spare_map.py map``) now proves its edit list before it
writes it. The list is applied to the base netlist, and every register
pin and output port that a connected pin reaches through logic is taken.
Each one's function in the edited netlist is proved equal to the new
netlist's on a satisfiability miter, with the outputs of registers and
macros and the input ports as its inputs. Registers pair by name, each
spare flop stands for the register that it carries, and scan_en is held
at 0. The solver is a small CDCL solver in ``eco/cones.py``. The map
stops if a case is found in which the two differ, if the search ends
undecided, if an edit reaches a clock or scan pin, or if a changed or
added register takes no edit. A case is shown with as few registers and
inputs at 1 as keep the difference, checked again by simulation of both
netlists. A failed list is written only to ``--rejected``, for fault
inputs such as that of section 1.

The three mappings were mapped again from their cones into folders of
their own (``make metal-map-proof`` on each outline, and the first
mapping's map). Each proof took about 0.1 s. The results are listed
below.

================================  ===============  =============================================
Mapping                           Points proved    Result
================================  ===============  =============================================
Full size, release 1.6            7 of 7           Pass, edit list byte-equal to the release's
Compact, release 1.6              7 of 7           Pass, edit list byte-equal to the release's
Compact, first mapping (run 28)   6 of 7           Fails at ``u_status.irq_q``, no list written
================================  ===============  =============================================

The seven points of each are the two added registers (``commit_ctrl_q``
and ``ctrl_irq_clear_only``), the four flags and ``irq_q``. The first
mapping stops with::

    spare_map.py: proof: the next state of u_status.irq_q$_DFF_P_/D is 0 in the edited netlist and 1 in
    the new netlist with u_ingest.beat_data_q[43]$_DFF_P_, u_ingest.commit_ctrl_q$_DFF_P_, ...,
    u_ingest.mode[0]$_DFF_P_, u_status.error_q[0]$_DFF_P_, u_status.error_q[1]$_DFF_P_ at 1 and the
    other 77 registers and inputs of both cones at 0
    spare_map.py: the edited netlist is not proved equal to .../logic/whole/synth/ccal.v at 1 of 7 points;
    no edit list written

The case is an event of flag 1 while flags 0 and 1 are set and a clear
is committed, the case that the bench met. ``make OUTLINE=compact
metal-map-proof-bad`` finds the first mapping again on the change's
whole netlist and must see the map stop there. The [[fault]] entry
``first_compact_mapping`` of the test configuration plants the same
patch in a copy of the project, where ``make OUTLINE=compact metal-map``
passed on the clean copy and failed on the patched one::

    PASS  faults       1 of 1 items passed, 108 s
            pass first_compact_mapping: the command exited with 2 and printed 'proof: the next state of u_status.irq_q'

A full ``metal-map`` of each outline in a scratch folder gave the
release's cones, cone netlist and edit list (paths aside), and
``metal-map-bad`` still stops on both of its faults.

5 Before and after
==================

The checks on the first compact mapping are listed below, as run 28
left them and as this run found them.

======================================  ==========================  ==========================
Check on the first compact mapping      Run 28                      Run 31
======================================  ==========================  ==========================
Change's bench, ``mask_ingest``         Fail                        Fail
Map's check on random patterns          Pass                        Pass
Map's proof                             --                          Fail, ``u_status.irq_q``
Sign-off ``equiv``                      Not run                     Fail, ``u_status.irq_q``
Sign-off ``rtl``                        Not run                     Fail, ``u_status.irq_q``
Own equivalence                         Not run                     Fail, undecided (8.2 min)
======================================  ==========================  ==========================

Some things were left unchecked. The first mapping was not routed, so
none of sign-off's layout, timing or deck checks ran on it. The map's
proof covers the registers and ports that the edits reach, and those
that the cones found changed. A register whose next state changes in
the new netlist while the random patterns of the cones show no
difference, and which no edit reaches, is left to sign-off's ``equiv``
and ``rtl``.
