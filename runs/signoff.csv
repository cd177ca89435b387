name,figure,value
frc,bench_match_latency_cycles,9
frc,bench_records_per_1000_cycles,1638
frc,cell_area_um2,18373.3
frc,core_area_um2,57996.2
frc,die_area_um2,60138.7
frc,excepted_endpoints,8
frc,exceptions,6
frc,hold_slack_ns,0.005664
frc,max_delays_ns,0.909
frc,period_ns,0.909
frc,power_mw,69.1033
frc,setup_slack_ns,0.039085
frc,synth_cells,83142
frc,timed_endpoints,126444
frc,wire_length_um,1.31477e+06
frc_eco1,bench_match_latency_cycles,9
frc_eco1,bench_records_per_1000_cycles,1638
frc_eco1,cell_area_um2,18375.9
frc_eco1,core_area_um2,57996.2
frc_eco1,die_area_um2,60138.7
frc_eco1,excepted_endpoints,8
frc_eco1,exceptions,6
frc_eco1,hold_slack_ns,0.005664
frc_eco1,max_delays_ns,0.909
frc_eco1,period_ns,0.909
frc_eco1,power_mw,69.1039
frc_eco1,setup_slack_ns,0.038753
frc_eco1,synth_cells,83361
frc_eco1,timed_endpoints,126444
frc_eco1,wire_length_um,1.31537e+06
