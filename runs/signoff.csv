name,figure,value
clinker_tic,bench_block_cycles,7456
clinker_tic,bench_paced_block_cycles,8207
clinker_tic,cell_area_um2,1.61324e+06
clinker_tic,core_area_um2,4.42271e+06
clinker_tic,die_area_um2,4.60767e+06
clinker_tic,excepted_endpoints,97
clinker_tic,exceptions,11
clinker_tic,hold_slack_ns,0.022584
clinker_tic,max_delays_ns,7.8
clinker_tic,period_ns,7.8125
clinker_tic,power_mw,108.856
clinker_tic,setup_slack_ns,0.848823
clinker_tic,synth_cells,97720
clinker_tic,timed_endpoints,47174
clinker_tic,wire_length_um,5.48878e+06
clinker_tic_dual,bench_block_cycles,7456
clinker_tic_dual,bench_engine0_block_cycles,7456
clinker_tic_dual,bench_engine1_block_cycles,7456
clinker_tic_dual,bench_paced_block_cycles,8207
clinker_tic_dual,cell_area_um2,235662
clinker_tic_dual,core_area_um2,8.73485e+06
clinker_tic_dual,die_area_um2,8.9941e+06
clinker_tic_dual,excepted_endpoints,131
clinker_tic_dual,exceptions,13
clinker_tic_dual,hold_slack_ns,0.017656
clinker_tic_dual,max_delays_ns,7.8
clinker_tic_dual,period_ns,7.8125
clinker_tic_dual,power_mw,190.199
clinker_tic_dual,setup_slack_ns,0.479777
clinker_tic_dual,synth_cells,7758
clinker_tic_dual,timed_endpoints,13139
clinker_tic_dual,wire_length_um,2.37049e+06
tic_engine,bench_block_cycles,7456
tic_engine,bench_engine0_block_cycles,7456
tic_engine,bench_engine1_block_cycles,7456
tic_engine,bench_paced_block_cycles,8207
tic_engine,cell_area_um2,1.47418e+06
tic_engine,core_area_um2,3.47888e+06
tic_engine,die_area_um2,3.55927e+06
tic_engine,excepted_endpoints,0
tic_engine,exceptions,4
tic_engine,hold_slack_ns,0.095972
tic_engine,period_ns,7.8125
tic_engine,power_mw,86.7286
tic_engine,setup_slack_ns,0.281223
tic_engine,synth_cells,90779
tic_engine,timed_endpoints,36686
tic_engine,wire_length_um,5.5771e+06
