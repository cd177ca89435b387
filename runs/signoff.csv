name,figure,value
frc,bench_match_latency_cycles,9
frc,bench_records_per_1000_cycles,1620
frc,cell_area_um2,18393.9
frc,core_area_um2,57996.2
frc,die_area_um2,60138.7
frc,excepted_endpoints,8
frc,exceptions,6
frc,hold_slack_ns,0.007029
frc,max_delays_ns,0.909
frc,period_ns,0.909
frc,power_mw,68.9078
frc,setup_slack_ns,0.030195
frc,synth_cells,83748
frc,timed_endpoints,126744
frc,wire_length_um,1.27561e+06
