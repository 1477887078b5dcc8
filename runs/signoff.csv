name,figure,value
ccal,bench_solve_cycles,434
ccal,cell_area_um2,9211.24
ccal,core_area_um2,23223.7
ccal,die_area_um2,30024.9
ccal,excepted_endpoints,16
ccal,exceptions,6
ccal,hold_slack_ns,0.00909
ccal,max_delays_ns,0.8138
ccal,period_ns,0.8138
ccal,power_mw,58.1817
ccal,setup_slack_ns,0.028564
ccal,synth_cells,49073
ccal,timed_endpoints,48084
ccal,wire_length_um,454987
