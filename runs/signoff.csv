name,figure,value
frc,bench_match_latency_cycles,9
frc,bench_records_per_1000_cycles,1605
frc,cell_area_um2,18667.3
frc,core_area_um2,57996.2
frc,die_area_um2,60138.7
frc,excepted_endpoints,8
frc,exceptions,6
frc,hold_slack_ns,0.009925
frc,max_delays_ns,0.909
frc,period_ns,0.909
frc,power_mw,102.664
frc,setup_slack_ns,0.046563
frc,synth_cells,85588
frc,timed_endpoints,126364
frc,wire_length_um,1.13733e+06
