.. ----------------------------------------------------------------------
.. README.rst    Layout runs of the ccal block
.. ----------------------------------------------------------------------

===========
Layout runs
===========

1 Flow
======

The block is laid out by ``make synth floorplan place cts grt route eco
recover final gds views``, each stage starting from the database that the stage
before it saved, and ``make signoff`` runs all of them from a clean build
folder and then the sign-off run. On 8 threads each stage takes seconds
to a few minutes and the whole build about ten minutes. A full sign-off
run takes 9 to 16 minutes alone. From release 1.4 ``make signoff`` runs
the sign-off of both grades side by side and took 44.4 minutes in run
19, with a rehearsal sign-off beside it for the last 20 minutes (36.8
minutes in run 16 with one grade). From release 1.6 it rebuilds both
outlines' 1.5 layouts, makes both changes in metal and runs the three
configurations of the change, two side by side on 7 threads each: 75.8
minutes in run 30. From release 1.7 it builds the 256 x 32 derivative
beside them and runs five configurations and the derivative's two
stand-ins: 114.8 minutes in run 37. From release 1.8 it lays the three
outlines out side by side from the tree's RTL on 4 threads each (about
six minutes, run 40) and runs the seven configurations two at a time.

2 Runs
======

The table below lists the runs. Slacks are sign-off's, in ps, for the
functional mode (setup at SS, hold at FF). Overflow counts the global
route's edges short of tracks, and in brackets the tracks over the
capacity less the platform's 25 % reserve. DRC gives the router's
violations and the markers that sign-off's deck judges. Area is the cell
area without fill, taps and macros. Util is the utilization of the
specification, section 7.1 (logic, tap and macro area over the core less
the keep-out), as ``scripts/check_floorplan.tcl`` computes it on the final
layout; the layouts of runs 0 to 3 were not kept, so they have no figure
of that definition.

===  ===================  ========  ====  =======  ==========  =========  ============  ========
Run  Stage reached        WNS SS    TNS   Hold FF  Overflow    DRC        Area (um2)    Util (%)
===  ===================  ========  ====  =======  ==========  =========  ============  ========
0    placement [#]_       +35.1     0     -13.8    -- [#]_     --         --            --
1    GDS, timing checks   +25.0     0     +7.9     0 (2,556)   0 / --     9,269 [#]_    --
2    full sign-off        +19.2     0     +7.2     0 (2,507)   0 / 2,095  9,240         --
3    full sign-off        +18.7     0     +3.4     0 (789)     0 / 0      9,191         --
4    full sign-off        +28.6     0     +8.9     0 (1,093)   0 / 0      9,198         57.7
5    SIGNOFF PASS         +28.6     0     +8.9     0 (1,093)   0 / 0      9,198         57.7
6    whole-die DRC [#]_   --        --    --       --          record     --            --
7    SIGNOFF PASS         +28.6     0     +9.1     0 (1,093)   0 / 0      9,200         57.7
8    SIGNOFF PASS         +28.6     0     +9.1     0 (1,093)   0 / 0      9,200         57.7
9    release 1.0          +28.6     0     +9.1     0 (1,093)   0 / 0      9,200         57.7
10   whole-die DRC [#]_   --        --    --       --          record     --            --
11   release 1.1 ECO      +28.6     0     +9.1     -- [#]_     0 / 0      9,211         57.8
12   function checks      --        --    --       --          --         --            --
13   trial 1, GDS [#]_    +15.6     0     +8.0     0 (816)     0 / --     --            --
13   trial 2, GDS         +15.5     0     +6.6     --          0 / --     --            --
13   trial 3, GDS         +17.7     0     +9.7     0 (1,195)   0 / 0      8,976         56.8
14   release 1.2          +17.7     0     +9.7     0 (1,195)   0 / 0      8,976         56.8
15   trial 2b, GDS [#]_   +15.9     0     +7.9     --          0 / --     --            --
15   trial 3, GDS         +14.7     0     +7.3     0 (1,068)   0 / 0      8,779         56.1
16   release 1.3          +14.7     0     +7.3     0 (1,068)   0 / 0      8,779         56.1
17   metal-only change    +14.7     0     +7.3     -- [#]_     0 / 0      8,779         56.1
18   trial 0, grade 2     +21.7     0     +8.6     0 (724)     0 / 0      8,964         --
18   trials 1 to 2 [#]_   --        --    --       --          0 / --     --            --
19   release 1.4, g. 2    +15.8     0     +7.9     0 (835)     0 / 0      8,947         56.7
19   release 1.4, g. 1    +89.7     0     +7.9     0 (835)     0 / 0      8,947         56.7
20   whole-die DRC        --        --    --       --          record     --            --
21   metal-only change    +15.8     0     +7.7     --          0 / 0      8,947         56.7
22   compact south [#]_   --        --    --       0 (1,429)   0 / --     --            --
22   compact north        --        --    --       0 (1,070)   0 / --     --            --
23   clock trial [#]_     +24.9     0     +9.0     --          0 / 0      8,769         68.8
24   1.5 full, g. 1       +89.7     0     +7.9     0 (835)     0 / 0      8,947         56.7
24   1.5 full, g. 2       +15.8     0     +7.9     0 (835)     0 / 0      8,947         56.7
24   1.5 compact          +18.1     0     +9.1     0 (1,497)   0 / 0      8,762         68.7
25   compact metal-only   +18.1     0     +9.4     --          0 / 0      8,762         68.7
26   compact DRC, drop    --        --    --       --          record     --            --
27   1.6 full, g. 1 [#]_  +89.7     0     +7.4     --          0 / 0      8,947         56.7
27   1.6 full, g. 2       +15.8     0     +7.4     --          0 / 0      8,947         56.7
28   1.6 compact          +18.1     0     +9.0     --          0 / 0      8,762         68.7
29   1.6 whole-die DRC    --        --    --       --          record     --            --
30   1.6 full, g. 1       +89.7     0     +7.4     --          0 / 0      8,947         56.7
30   1.6 full, g. 2       +15.8     0     +7.4     --          0 / 0      8,947         56.7
30   1.6 compact          +18.1     0     +9.0     --          0 / 0      8,762         68.7
31   first mapping [#]_   --        --    --       --          --         --            --
32   1.6 hold at FF [#]_  --        --    +7.4     --          --         --            --
33   1.6 DRC markers      --        --    --       --          record     --            --
33   compact fixed [#]_   +18.1     0     +9.0     --          --         8,762         68.7
33   full fixed, g. 1     +89.7     0     +7.4     --          --         8,947         56.7
33   full fixed, g. 2     +15.8     0     +7.4     --          --         8,947         56.7
34   narrow lanes [#]_    --        --    --       0 (857)     0 / --     --            --
34   narrow rows          --        --    --       0 (1,192)   0 / --     --            --
35   narrow, g. 1         +92.4     0     +8.4     0 (1,123)   0 / 0      9,155         57.7
35   narrow, g. 2         +18.4     0     +8.4     0 (1,123)   0 / 0      9,155         57.7
36   narrow metal-only    +92.4     0     +8.5     --          0 / 0      9,155         57.7
37   1.7 full, g. 1       +89.7     0     +7.4     --          0 / 0      8,947         56.7
37   1.7 full, g. 2       +15.8     0     +7.4     --          0 / 0      8,947         56.7
37   1.7 compact          +18.1     0     +9.0     --          0 / 0      8,762         68.7
37   1.7 narrow, g. 1     +92.4     0     +8.4     0 (1,123)   0 / 0      9,155         57.7
37   1.7 narrow, g. 2     +18.4     0     +8.4     0 (1,123)   0 / 0      9,155         57.7
39   1.8 trial full [#]_  +10.7     0     +9.5     --          0 / --     --            --
39   1.8 trial compact    +25.4     0     +7.3     --          0 / --     --            --
39   compact, 2 ps late   +25.1     0     +9.3     --          0 / --     --            --
39   1.8 trial narrow     +13.5     0     +9.8     --          0 / --     --            --
40   1.8 full, g. 1       +84.6     0     +9.5     0 (1,215)   0 / 0      9,032         57.1
40   1.8 full, g. 2       +10.7     0     +9.5     0 (1,215)   0 / 0      9,032         57.1
40   1.8 compact          +25.1     0     +9.3     0 (1,765)   0 / 0      8,844         69.1
40   1.8 narrow, g. 1     +87.5     0     +9.8     0 (1,577)   0 / 0      9,047         57.3
40   1.8 narrow, g. 2     +13.5     0     +9.8     0 (1,577)   0 / 0      9,047         57.3
41   1.8 whole-die DRC    --        --    --       --          record     --            --
42   1.8 again [#]_       +84.6     0     +9.5     0 (1,215)   0 / 0      9,032         57.1
===  ===================  ========  ====  =======  ==========  =========  ============  ========

.. [#] Ideal clocks, before the tree; after two fixes that took WNS from
   -113 ps (run 0 record).
.. [#] Global placement overflow 0.0997; no global route.
.. [#] The flow's design area less the macros; the deck and the area
   checks did not run.
.. [#] The flow's KLayout deck over the whole die of run 5's layout.
.. [#] The deck in sections over the final GDS of releases 1.0 and 1.1.
.. [#] Incremental global route of the ECO's 255 nets only.
.. [#] Trials 1 and 2 ran sign-off's power and slack checks only; trial 3
   ran the full sign-off.
.. [#] Sign-off's slack, power, electrical and IR checks only; trials 1 and
   2 of run 15 are in its record.
.. [#] 41 nets routed in a copy with every other net frozen.
.. [#] The flow's extraction only; their figures are in the run record.
   From run 18 the overflow column gives the global route's last count of
   tracks over the adjusted capacity.
.. [#] The two compact arrangements routed on the flow's extraction;
   their figures are in the run record.
.. [#] Trial l of the record, whose sign-off failed the drop on VSS
   (2.97 %); the other trials ran on the flow's extraction only.
.. [#] The changes in metal of release 1.6, 51 and 58 nets routed in a
   copy with every other net frozen; the earlier mappings ran on the
   flow's extraction and are in the records.
.. [#] The compact's first 1.6 mapping rebuilt as a fault input with its
   new nets unrouted; sign-off's equivalence and RTL checks only.
.. [#] Run 30's full-size layout timed again with the untouched nets
   coupled to the change's routed nets.
.. [#] Both 1.6 changes routed again around their new short parallel runs
   in scratch folders, not released; sign-off's slack checks only.
.. [#] The two arrangements of the 256 x 32 derivative, routed at grade 2
   on the flow's extraction; the record gives the first global route's
   count of tracks over capacity and the figures of both.
.. [#] Grade 2 for the full size and the derivative; sign-off's slack and
   electrical checks and then whole runs, whose other figures are in the
   record.
.. [#] The three 1.8 layouts rebuilt and signed off at ec61646, each on its
   digests, with every figure as in run 40; the full size at grade 1 is
   given.

3 Records
=========

Each run that decided something has a record, listed below.

==============================  ==================================================
Record                          Subject
==============================  ==================================================
run00_first_placement.rst       First synthesis, the lane count, the scan enable
                                at placement
run01_first_route.rst           SRAM clocks on the register tree, first routed
                                layout, and a trial of the repair round
run02_first_signoff.rst         First full sign-off, the M7 width rule at the
                                supply via stacks
run03_supply_stacks.rst         Via stacks of four columns, drop and hold
run04_signoff.rst               Rebuild on the current RTL, sign-off of the
                                routed layout
run05_signoff_pass.rst          Recorded figures reproduced, SIGNOFF PASS, memory
                                paths for DR-11
run06_full_die_drc.rst          The flow's DRC deck over the whole die (DR-27)
run07_hold_at_ff.rst            Hold ends at FF, their spread over runs 1 to 4,
                                the routed-layout hold round
run08_release.rst               Sign-off with every fault entry, the release run
                                and the recorded figures
run09_release_1_0.rst           Release 1.0: committed views, sign-off, release
                                run and CI at one commit
run10_drc_sections.rst          The flow's DRC deck over the whole die, section by
                                section (DR-32)
run11_release_1_1.rst           Release 1.1: the mask ECO on the rebuilt 1.0
                                layout, its repair, preservation and sign-off
run12_sources_1_2.rst           Release 1.1 sources in the tree, function checks
                                on them, power by kind of 1.1 (DR-38, DR-40)
run13_power_trials.rst          Release 1.2 trials: clock gating, Vt recovery,
                                path families, insertion window (DR-39, DR-42)
run14_release_1_2.rst           Release 1.2: clean build, sign-off, release run,
                                whole-die DRC of the 1.2 GDS
run15_spare_trials.rst          Release 1.3 trials: spare islands, drop at a rail
                                stub, slack before and after the Vt recovery,
                                hold buffers by kind, insertion delay (DR-44 to
                                DR-46, DR-50)
run16_release_1_3.rst           Release 1.3: clean build, sign-off, release run
run17_metal_rehearsal.rst       Metal-only change rehearsed on the rebuilt 1.3
                                release (DR-49, DR-51)
run18_grade2_trials.rst         Release 1.4 trials: the levers of grade 2, the
                                cones' margin (DR-53, DR-56, DR-58)
run19_release_1_4.rst           Release 1.4: clean build, sign-off at both grades,
                                release runs (DR-44, DR-56, DR-57)
run20_drc_1_4.rst               Whole-die DRC of 1.4 and the markers by cell
                                (DR-52)
run21_metal_1_4.rst             Metal-only change rehearsed on release 1.4 at
                                both grades (DR-54, DR-55)
run22_compact_floorplans.rst    Release 1.5 trials: the compact arrangements,
                                spare reach (DR-60)
run23_compact_clock.rst         Release 1.5 trials: the compact clock tree, the
                                drop under a strap end (DR-59, DR-62)
run24_release_1_5.rst           Release 1.5: clean build of both outlines,
                                three sign-offs, release runs (DR-61 to DR-65)
run25_metal_compact.rst         Metal-only change rehearsed on the compact
                                derivative (DR-64)
run26_drc_ir_compact.rst        Whole-die DRC and the VSS drop of the compact
                                derivative, its drop bound (DR-66, DR-67)
run27_clear_full.rst            Release 1.6 made in metal on the full size:
                                mapping, spares, touched paths, cones (DR-71,
                                DR-72, DR-75)
run28_clear_compact.rst         Release 1.6 made in metal on the compact: the
                                missed flag 1 case, spares, touched paths
run29_drc_1_6.rst               Whole-die DRC of both 1.6 GDS files (DR-66)
run30_release_1_6.rst           Release 1.6: clean build of both changes, three
                                sign-offs, release runs, CI time (DR-68)
run31_dr79_equivalence.rst      Equivalence checks on the compact's first 1.6
                                mapping, the map's proof of its edits (DR-79)
run32_hold_1_6.rst              Hold at FF after the 1.6 change, the nets coupled
                                to the rerouted nets (DR-80)
run33_drc_markers_1_6.rst       New M4.S.5 and M5.S.5 markers of 1.6 by net, the
                                route around them (DR-81)
run34_narrow_floorplans.rst     Release 1.7 trials: the narrow derivative's
                                arrangements, port buffers (DR-86)
run35_narrow_release.rst        The derivative's release layout in five builds,
                                its sign-off and stand-in power and drop
run36_metal_narrow.rst          Metal-only change rehearsed on the narrow
                                derivative (DR-84)
run37_release_1_7.rst           Release 1.7: clean build of the 1.6 blocks and the
                                derivative, five sign-offs, release runs, CI time
run38_drc_narrow.rst            Whole-die DRC of the derivative's release GDS
run39_reset_busy.rst            Release 1.8 trials: the sts_busy hand-over, the
                                paths from rst_n on 1.6 and 1.7, trial layouts,
                                the stall bound
run40_release_1_8.rst           Release 1.8: clean build of the three layouts,
                                seven sign-offs, own checks, CI time
run41_drc_1_8.rst               Whole-die DRC of the three 1.8 GDS files
run42_narrow_equivalence.rst    The derivative's own equivalence check, proof
                                through the synthesized netlist, clean sign-off
==============================  ==================================================
