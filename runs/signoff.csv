name,figure,value
clinker_tic,bench_block_cycles,7456
clinker_tic,bench_paced_block_cycles,8206
clinker_tic,cell_area_um2,1.58558e+06
clinker_tic,core_area_um2,4.42271e+06
clinker_tic,die_area_um2,4.60767e+06
clinker_tic,excepted_endpoints,96
clinker_tic,exceptions,11
clinker_tic,hold_slack_ns,0.088845
clinker_tic,max_delays_ns,7.8
clinker_tic,period_ns,7.8125
clinker_tic,power_mw,107.773
clinker_tic,setup_slack_ns,0.677239
clinker_tic,synth_cells,98092
clinker_tic,timed_endpoints,47162
clinker_tic,wire_length_um,5.52803e+06
