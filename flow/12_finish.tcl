source flow/settings.tcl
source flow/common.tcl
set_thread_count $droute_threads
open_stage 11_droute 2
routing_layers
set_routing_layers -clock $trunk_layers
read_sdc_after_tree

# ROUTED REPAIR
# The last setup, hold and limit misses are mended on extracted parasitics,
# with the changed nets routed again.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
step routed_repair $eco_rounds $eco_setup_margin $eco_hold_margin $droute_time_limit

# FILL
filler_placement $filler_masters
global_connect
check_placement

# CHECKS
set markers [step route_markers $flow_out/12_finish_drc.rpt]
set opens [step wiring_faults]
set antennas [check_antennas -report_file $flow_out/12_finish_antennas.rpt]

# REPORTS
step extract_for_timing $flow_out/12_finish.spef
set timing $flow_out/12_finish_timing.rpt
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
report_tns >> $timing
report_clock_skew >> $timing
report_clock_latency >> $timing
report_design_area >> $timing
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $timing
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format summary >> $timing
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format summary >> $timing
write_report 12_finish.rpt [join [list \
  "router_markers  $markers" \
  "wiring_faults   $opens" \
  "antennas        $antennas"] "\n"]

save_stage 12_finish
# Taps, fillers and decaps carry no logic, so the netlist leaves them out.
write_verilog -remove_cells [concat $tap_master $filler_masters] $flow_out/final.v
