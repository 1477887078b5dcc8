name,figure,value
ccal,bench_solve_cycles,434
ccal,cell_area_um2,8976.06
ccal,core_area_um2,23223.7
ccal,die_area_um2,30024.9
ccal,excepted_endpoints,16
ccal,exceptions,6
ccal,hold_slack_ns,0.009695
ccal,logic_power_mw,15.9207
ccal,max_delays_ns,0.8138
ccal,period_ns,0.8138
ccal,power_mw,53.5538
ccal,setup_slack_ns,0.017737
ccal,synth_cells,44936
ccal,timed_endpoints,48194
ccal,wire_length_um,429881
