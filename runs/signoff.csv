name,figure,value
ccal,bench_solve_cycles,434
ccal,cell_area_um2,8778.98
ccal,core_area_um2,23223.7
ccal,die_area_um2,30024.9
ccal,excepted_endpoints,16
ccal,exceptions,6
ccal,hold_slack_ns,0.007333
ccal,logic_power_mw,15.8439
ccal,max_delays_ns,0.8138
ccal,period_ns,0.8138
ccal,power_mw,53.478
ccal,setup_slack_ns,0.014677
ccal,synth_cells,45550
ccal,timed_endpoints,48354
ccal,wire_length_um,436889
ccal_rehearsal,bench_solve_cycles,434
ccal_rehearsal,cell_area_um2,8778.98
ccal_rehearsal,core_area_um2,23223.7
ccal_rehearsal,die_area_um2,30024.9
ccal_rehearsal,excepted_endpoints,16
ccal_rehearsal,exceptions,6
ccal_rehearsal,hold_slack_ns,0.007337
ccal_rehearsal,logic_power_mw,15.8471
ccal_rehearsal,max_delays_ns,0.8138
ccal_rehearsal,period_ns,0.8138
ccal_rehearsal,power_mw,53.4812
ccal_rehearsal,setup_slack_ns,0.014676
ccal_rehearsal,synth_cells,46071
ccal_rehearsal,timed_endpoints,48362
ccal_rehearsal,wire_length_um,437940
