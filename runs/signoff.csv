name,figure,value
ccal,bench_solve_cycles,434
ccal,cell_area_um2,9199.64
ccal,core_area_um2,23223.7
ccal,die_area_um2,30024.9
ccal,excepted_endpoints,16
ccal,exceptions,6
ccal,hold_slack_ns,0.009108
ccal,max_delays_ns,0.8138
ccal,period_ns,0.8138
ccal,power_mw,58.1632
ccal,setup_slack_ns,0.02857
ccal,synth_cells,49638
ccal,timed_endpoints,48068
ccal,wire_length_um,452807
