source flow/settings.tcl
source flow/common.tcl
set_thread_count $droute_threads
open_stage 10_groute 2
routing_layers
set_routing_layers -clock $trunk_layers
read_sdc_after_tree

# DETAILED ROUTE
detailed_route -output_drc $flow_out/11_droute_drc.rpt -droute_time_limit $droute_time_limit \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
set markers [step route_cleanup]
set opens [step wiring_faults]
set antennas [check_antennas -report_file $flow_out/11_droute_antennas.rpt]

write_report 11_droute.rpt [join [list \
  "router_markers  $markers" \
  "wiring_faults   $opens" \
  "antennas        $antennas"] "\n"]

save_stage 11_droute
