source flow/settings.tcl
source flow/common.tcl
set_thread_count $groute_threads
open_stage 09_cts 2
routing_layers
set_routing_layers -clock $trunk_layers
read_sdc_after_tree

# GLOBAL ROUTE
global_route -congestion_report_file $flow_out/10_groute_congestion.rpt -verbose

# REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
# Only ends that miss the margin are mended here. Padding the ends that meet it
# on global-route estimates put in some 2,600 buffers that the routed repair,
# on extracted wires, mostly did not need.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -congestion_report_file $flow_out/10_groute_congestion.rpt -verbose

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check is expected to
# find nothing; a count above zero stops the flow here.
set antennas [check_antennas -report_file $flow_out/10_groute_antennas.rpt]
if {$antennas} {
  error "$antennas antenna violations after global route"
}

# REPORTS
estimate_parasitics -global_routing
set timing $flow_out/10_groute_timing.rpt
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
report_tns >> $timing
report_clock_skew >> $timing
report_design_area >> $timing
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $timing
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format summary >> $timing
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format summary >> $timing

save_stage 10_groute
