source flow/settings.tcl
source flow/common.tcl
set_thread_count $place_threads
open_stage 05_scan_swap 1

routing_layers

# PORT BUFFERS
# Every switching port meets a buffer, not a register or gate. Clock ports are
# left to the tree builder.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_wns > $flow_out/06_place_timing.rpt
report_tns >> $flow_out/06_place_timing.rpt
report_design_area >> $flow_out/06_place_timing.rpt

save_stage 06_place
