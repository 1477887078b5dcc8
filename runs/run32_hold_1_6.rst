.. ----------------------------------------------------------------------
.. run32_hold_1_6.rst    Hold at FF after the 1.6 metal change
.. ----------------------------------------------------------------------

==============================================
Run 32: hold at FF after the 1.6 metal change
==============================================

1 Worst hold path (DR-80)
=========================

Sign-off's hold at FF on the full size fell from +7.9 ps on the 1.5
layout (configuration ``ccal``, 7.852 ps) to +7.4 ps on the changed
layout (``ccal_clear``, 7.412 ps). The figure is the same at both grades
and in both modes. The worst path did not change. It starts at
``u_ingest.beat_data_q[17]$_DFF_P_``, passes ``rebuffer1052`` and ends at
``wd_in[17]`` of ``u_cap0.u_macro``. Its data arrives at 203.8 ps in both
layouts, and the capture clock comes 0.4 ps later on the changed layout.
Sign-off's hold reports (ns, fF) give the capture side as follows::

    1.5   21   43.0465    0.0260    0.0181    0.0964 ^ clkbuf_3_2__f_clk/Y (BUFx12f_ASAP7_75t_SL)
           1   25.5807    0.0254    0.0438    0.1402 ^ sram_clock_buffer_0/Y (BUFx8_ASAP7_75t_SL)
                          0.0212    0.0047    0.1449 ^ u_cap0.u_macro/clk (fakeram_256x64)
    1.6   21   44.4780    0.0270    0.0183    0.0965 ^ clkbuf_3_2__f_clk/Y (BUFx12f_ASAP7_75t_SL)
           1   25.5807    0.0254    0.0441    0.1406 ^ sram_clock_buffer_0/Y (BUFx8_ASAP7_75t_SL)
                          0.0212    0.0047    0.1453 ^ u_cap0.u_macro/clk (fakeram_256x64)

The first paths of the two FF reports are listed below, slack in ps.

===================================================  =========  =========
Path                                                 1.5        1.6
===================================================  =========  =========
``beat_data_q[17]`` to ``u_cap0.u_macro/wd_in[17]``  +7.9       +7.4
``error_q[3]`` to ``error_q[0]/SI`` (scan)           +9.7       +19.0
``sum_write[2]`` to ``sum_write[3]/SI`` (lane 3)     +9.8       +9.8
``tdata_q[37]`` to ``tdata_q[11]/SI``                +9.9       +9.9
===================================================  =========  =========

The scan path into ``error_q[0]`` was the second worst on 1.5. On 1.6
it passes the flag 3 output net, which the change now loads, and it is
the worst touched path (run 27).

2 Cause
=======

The capture clock net ``clknet_3_2__f_clk`` drives 19 leaf buffers and
both SRAM clock buffers. The change left its wiring byte-equal, but a new
net now runs beside it. ``eco_n13`` connects the output of
``u_spare[15].u_island.g_nor_1.u_nor_1`` to input B of
``u_spare[20].u_island.g_nor_2.u_nor_2`` and runs on M7 at x = 77.392 um
from y = 75.856 to 90.000 um. This is the next track to the clock net's
M7 wire at x = 77.456 um, so the two run side by side for 14.1 um. In
sign-off's extraction (FF) the clock net gains 1.68 fF of coupling to
``eco_n13`` and loses 0.25 fF elsewhere, for 1.43 fF more in all (29.23
to 30.66 fF). The heavier load slows the edge of ``clkbuf_3_2__f_clk``
from 26.0 to 27.0 ps, and the SRAM's clock comes 0.4 ps later (144.9 to
145.3 ps).

The worst path is thus a coupling neighbour of a rerouted net, on the
capture clock and not on a touched net, and the touched-path report of
run 27 could not show it. The router's timer on the same extraction
names the same path before and after, at 7.96 and 7.52 ps, 0.1 ps above
sign-off's own timer.

3 Coupling neighbours in the touched paths
==========================================

``make metal-touched`` now also times every untouched net with 0.1 fF
or more of coupling to the routed nets of the change
(``METAL_COUPLING_MIN``), taken from the extraction that it times. A
data net is timed through itself. A clock net is timed through the
paths that start or end at the registers, clock gates and macros below
it. On the full-size change 295 nets qualify. The FF run at grade 1
gives::

    touched: hold 19.0 ps at u_status.error_q[0]$_DFF_P_/SI through _011153_
    neighbour: setup 196.6 ps at u_reset.sync$_DFF_PN1_/SETN through clock net clknet_leaf_37_clk (0.52 fF, most to net3724)
    neighbour: hold 7.5 ps at u_cap0.u_macro/wd_in[17] through clock net clknet_3_2__f_clk (2.07 fF, most to eco_n13)

The clock net's 2.07 fF are its coupling to all routed nets of the
change, 1.68 fF of it to ``eco_n13``. The worst neighbour paths at each
corner and grade are listed below, in ps, with the neighbour net.

===========  ========================  ========================  ========================  ========================
Path         Grade 1 SS                Grade 1 FF                Grade 2 SS                Grade 2 FF
===========  ========================  ========================  ========================  ========================
Setup        +89.5                     +196.6                    +15.5                     +122.6
             ``clknet_0_clk``          ``clknet_leaf_37_clk``    ``clknet_0_clk``          ``clknet_leaf_37_clk``
Hold         +24.6                     +7.5                      +24.6                     +7.5
             ``clknet_0_clk``          ``clknet_3_2__f_clk``     ``clknet_0_clk``          ``clknet_3_2__f_clk``
===========  ========================  ========================  ========================  ========================

At SS the root clock net couples to the routed nets by 0.12 fF, so its
paths are the block's worst ones. On the compact change 333 nets qualify
and the worst neighbour hold at FF is +10.2 ps, through
``clknet_0__012201_`` (0.79 fF, most to ``eco_n14``).

``make metal-touched-bad`` now also runs the report with the release's
extraction in place of the change's (from the release's own sign-off
folder, which must exist), and it stops because a new net is not in that
extraction. The other two faults stop it as before.

4 Not checked
=============

Nets whose coupling the change reduced are not listed, since only the
change's extraction is read and make signoff does not run the 1.5
configurations. Nets under 0.1 fF are left out. No fix was made, and
the hold at FF is met with 7.4 ps.
