name,figure,value
clinker_tic,bench_block_cycles,7456
clinker_tic,bench_paced_block_cycles,8206
clinker_tic,cell_area_um2,1.62365e+06
clinker_tic,core_area_um2,4.42271e+06
clinker_tic,die_area_um2,4.60767e+06
clinker_tic,excepted_endpoints,98
clinker_tic,exceptions,11
clinker_tic,hold_slack_ns,0.073799
clinker_tic,max_delays_ns,7.8
clinker_tic,period_ns,7.8125
clinker_tic,power_mw,109.311
clinker_tic,setup_slack_ns,0.761246
clinker_tic,synth_cells,97787
clinker_tic,timed_endpoints,47163
clinker_tic,wire_length_um,5.60178e+06
