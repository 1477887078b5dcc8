name,figure,value
ccal,bench_solve_cycles,434
ccal,cell_area_um2,9032.06
ccal,core_area_um2,23223.7
ccal,die_area_um2,30024.9
ccal,excepted_endpoints,4
ccal,exceptions,6
ccal,hold_slack_ns,0.009501
ccal,logic_power_mw,17.038
ccal,max_delays_ns,0.8138
ccal,period_ns,0.8138
ccal,power_mw,54.668
ccal,setup_slack_ns,0.084643
ccal,synth_cells,47935
ccal,timed_endpoints,48362
ccal,wire_length_um,442332
ccal_clear,bench_solve_cycles,434
ccal_clear,cell_area_um2,8947.44
ccal_clear,core_area_um2,23223.7
ccal_clear,die_area_um2,30024.9
ccal_clear,excepted_endpoints,16
ccal_clear,exceptions,6
ccal_clear,hold_slack_ns,0.007412
ccal_clear,logic_power_mw,16.7278
ccal_clear,max_delays_ns,0.8138
ccal_clear,period_ns,0.8138
ccal_clear,power_mw,54.358
ccal_clear,setup_slack_ns,0.089735
ccal_clear,synth_cells,47504
ccal_clear,timed_endpoints,48358
ccal_clear,wire_length_um,437803
ccal_clear_grade2,bench_solve_cycles,434
ccal_clear_grade2,cell_area_um2,8947.44
ccal_clear_grade2,core_area_um2,23223.7
ccal_clear_grade2,die_area_um2,30024.9
ccal_clear_grade2,excepted_endpoints,16
ccal_clear_grade2,exceptions,6
ccal_clear_grade2,hold_slack_ns,0.007412
ccal_clear_grade2,logic_power_mw,18.2742
ccal_clear_grade2,max_delays_ns,0.73982
ccal_clear_grade2,period_ns,0.73982
ccal_clear_grade2,power_mw,57.8901
ccal_clear_grade2,setup_slack_ns,0.015755
ccal_clear_grade2,synth_cells,47504
ccal_clear_grade2,timed_endpoints,48358
ccal_clear_grade2,wire_length_um,437803
ccal_compact,bench_solve_cycles,434
ccal_compact,cell_area_um2,8844.01
ccal_compact,core_area_um2,21616.7
ccal_compact,die_area_um2,24984.7
ccal_compact,excepted_endpoints,4
ccal_compact,exceptions,6
ccal_compact,hold_slack_ns,0.00925
ccal_compact,logic_power_mw,16.5927
ccal_compact,max_delays_ns,0.8138
ccal_compact,period_ns,0.8138
ccal_compact,power_mw,54.224
ccal_compact,setup_slack_ns,0.025093
ccal_compact,synth_cells,45952
ccal_compact,timed_endpoints,48362
ccal_compact,wire_length_um,433884
ccal_compact_clear,bench_solve_cycles,434
ccal_compact_clear,cell_area_um2,8761.5
ccal_compact_clear,core_area_um2,21616.7
ccal_compact_clear,die_area_um2,24984.7
ccal_compact_clear,excepted_endpoints,16
ccal_compact_clear,exceptions,6
ccal_compact_clear,hold_slack_ns,0.009041
ccal_compact_clear,logic_power_mw,16.1317
ccal_compact_clear,max_delays_ns,0.8138
ccal_compact_clear,period_ns,0.8138
ccal_compact_clear,power_mw,53.758
ccal_compact_clear,setup_slack_ns,0.0181
ccal_compact_clear,synth_cells,45941
ccal_compact_clear,timed_endpoints,48358
ccal_compact_clear,wire_length_um,420745
ccal_compact_rehearsal,bench_solve_cycles,434
ccal_compact_rehearsal,cell_area_um2,8761.5
ccal_compact_rehearsal,core_area_um2,21616.7
ccal_compact_rehearsal,die_area_um2,24984.7
ccal_compact_rehearsal,excepted_endpoints,16
ccal_compact_rehearsal,exceptions,6
ccal_compact_rehearsal,hold_slack_ns,0.009407
ccal_compact_rehearsal,logic_power_mw,16.1311
ccal_compact_rehearsal,max_delays_ns,0.8138
ccal_compact_rehearsal,period_ns,0.8138
ccal_compact_rehearsal,power_mw,53.7573
ccal_compact_rehearsal,setup_slack_ns,0.018137
ccal_compact_rehearsal,synth_cells,45967
ccal_compact_rehearsal,timed_endpoints,48362
ccal_compact_rehearsal,wire_length_um,420945
ccal_grade2,bench_solve_cycles,434
ccal_grade2,cell_area_um2,9032.06
ccal_grade2,core_area_um2,23223.7
ccal_grade2,die_area_um2,30024.9
ccal_grade2,excepted_endpoints,4
ccal_grade2,exceptions,6
ccal_grade2,hold_slack_ns,0.009501
ccal_grade2,logic_power_mw,18.6149
ccal_grade2,max_delays_ns,0.73982
ccal_grade2,period_ns,0.73982
ccal_grade2,power_mw,58.2306
ccal_grade2,setup_slack_ns,0.010663
ccal_grade2,synth_cells,47935
ccal_grade2,timed_endpoints,48362
ccal_grade2,wire_length_um,442332
ccal_narrow,bench_solve_cycles,434
ccal_narrow,cell_area_um2,9047.31
ccal_narrow,core_area_um2,26321.6
ccal_narrow,die_area_um2,30024.9
ccal_narrow,excepted_endpoints,4
ccal_narrow,exceptions,6
ccal_narrow,hold_slack_ns,0.009803
ccal_narrow,max_delays_ns,0.8138
ccal_narrow,period_ns,0.8138
ccal_narrow,setup_slack_ns,0.08747
ccal_narrow,synth_cells,48049
ccal_narrow,timed_endpoints,48542
ccal_narrow,wire_length_um,441670
ccal_narrow_grade2,bench_solve_cycles,434
ccal_narrow_grade2,cell_area_um2,9047.31
ccal_narrow_grade2,core_area_um2,26321.6
ccal_narrow_grade2,die_area_um2,30024.9
ccal_narrow_grade2,excepted_endpoints,4
ccal_narrow_grade2,exceptions,6
ccal_narrow_grade2,hold_slack_ns,0.009803
ccal_narrow_grade2,max_delays_ns,0.73982
ccal_narrow_grade2,period_ns,0.73982
ccal_narrow_grade2,setup_slack_ns,0.01349
ccal_narrow_grade2,synth_cells,48049
ccal_narrow_grade2,timed_endpoints,48542
ccal_narrow_grade2,wire_length_um,441670
ccal_narrow_rehearsal,bench_solve_cycles,434
ccal_narrow_rehearsal,cell_area_um2,9155.04
ccal_narrow_rehearsal,core_area_um2,26321.6
ccal_narrow_rehearsal,die_area_um2,30024.9
ccal_narrow_rehearsal,excepted_endpoints,16
ccal_narrow_rehearsal,exceptions,6
ccal_narrow_rehearsal,hold_slack_ns,0.008453
ccal_narrow_rehearsal,max_delays_ns,0.8138
ccal_narrow_rehearsal,period_ns,0.8138
ccal_narrow_rehearsal,setup_slack_ns,0.092403
ccal_narrow_rehearsal,synth_cells,48332
ccal_narrow_rehearsal,timed_endpoints,48550
ccal_narrow_rehearsal,wire_length_um,441321
ccal_rehearsal,bench_solve_cycles,434
ccal_rehearsal,cell_area_um2,8947.44
ccal_rehearsal,core_area_um2,23223.7
ccal_rehearsal,die_area_um2,30024.9
ccal_rehearsal,excepted_endpoints,16
ccal_rehearsal,exceptions,6
ccal_rehearsal,hold_slack_ns,0.007694
ccal_rehearsal,logic_power_mw,16.7269
ccal_rehearsal,max_delays_ns,0.8138
ccal_rehearsal,period_ns,0.8138
ccal_rehearsal,power_mw,54.3571
ccal_rehearsal,setup_slack_ns,0.089732
ccal_rehearsal,synth_cells,47380
ccal_rehearsal,timed_endpoints,48362
ccal_rehearsal,wire_length_um,438054
ccal_rehearsal_grade2,bench_solve_cycles,434
ccal_rehearsal_grade2,cell_area_um2,8947.44
ccal_rehearsal_grade2,core_area_um2,23223.7
ccal_rehearsal_grade2,die_area_um2,30024.9
ccal_rehearsal_grade2,excepted_endpoints,16
ccal_rehearsal_grade2,exceptions,6
ccal_rehearsal_grade2,hold_slack_ns,0.007694
ccal_rehearsal_grade2,logic_power_mw,18.2732
ccal_rehearsal_grade2,max_delays_ns,0.73982
ccal_rehearsal_grade2,period_ns,0.73982
ccal_rehearsal_grade2,power_mw,57.8891
ccal_rehearsal_grade2,setup_slack_ns,0.015752
ccal_rehearsal_grade2,synth_cells,47380
ccal_rehearsal_grade2,timed_endpoints,48362
ccal_rehearsal_grade2,wire_length_um,438054
