name,figure,value
frc,bench_match_latency_cycles,9
frc,bench_records_per_1000_cycles,1638
frc,cell_area_um2,18496.9
frc,core_area_um2,57996.2
frc,die_area_um2,60138.7
frc,excepted_endpoints,8
frc,exceptions,6
frc,hold_slack_ns,0.007746
frc,max_delays_ns,0.909
frc,period_ns,0.909
frc,power_mw,69.6819
frc,setup_slack_ns,0.029875
frc,synth_cells,83361
frc,timed_endpoints,126444
frc,wire_length_um,1.39766e+06
frc_eco2,bench_match_latency_cycles,9
frc_eco2,bench_records_per_1000_cycles,1638
frc_eco2,cell_area_um2,18496.9
frc_eco2,core_area_um2,57996.2
frc_eco2,die_area_um2,60138.7
frc_eco2,excepted_endpoints,8
frc_eco2,exceptions,6
frc_eco2,hold_slack_ns,0.007746
frc_eco2,max_delays_ns,0.909
frc_eco2,period_ns,0.909
frc_eco2,power_mw,69.683
frc_eco2,setup_slack_ns,0.029875
frc_eco2,synth_cells,83100
frc_eco2,timed_endpoints,126448
frc_eco2,wire_length_um,1.39824e+06
