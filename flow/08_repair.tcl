source flow/settings.tcl
source flow/common.tcl
set_thread_count $repair_threads
open_stage 07_scan_stitch 1
routing_layers

# REPAIR AT SS
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -recover_power $recover_percent

# LEGALIZE
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set timing $flow_out/08_repair_timing.rpt
report_worst_slack -max > $timing
report_wns >> $timing
report_tns >> $timing
report_design_area >> $timing
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $timing
report_floating_nets >> $timing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary >> $timing
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $timing
report_cell_usage > $flow_out/08_repair_cells.rpt

save_stage 08_repair
