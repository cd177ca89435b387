source flow/settings.tcl
source flow/common.tcl
set_thread_count 4
open_stage 08_repair 1
routing_layers

global_route -allow_congestion -congestion_report_file $flow_out/congestion_markers.rpt -verbose
estimate_parasitics -global_routing
set report $flow_out/congestion.rpt
report_wns > $report
report_tns >> $report
