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

# MEMORY INPUT HOLD
# Each memory input under the memory margin gets a delay cell in front of it.
# Every other cell is locked while the new ones are placed and their nets
# routed.
step extract_for_timing $flow_out/12_finish_memory.spef
set block [ord::get_db_block]
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_min]
    if {$slack < $memory_hold_margin} {
      lappend memory_pins [list $pin $slack [$iterm getNet]]
    }
  }
}
set memory_report {}
if {[llength $memory_pins]} {
  set start_status {}
  foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  step eco_begin
  unset_dont_use $memory_hold_cell
  set nets {}
  set index 0
  foreach entry $memory_pins {
    lassign $entry pin slack net
    insert_buffer -load_pins [list $pin] -buffer_cell $memory_hold_cell \
      -buffer_name memory_hold_$index -net_name memory_hold_net_$index
    lappend nets $net
    lappend memory_report [format "%-50s %6.2f ps" [get_full_name $pin] $slack]
    incr index
  }
  set_dont_use $memory_hold_cell
  foreach net [$block getNets] {
    if {[string match memory_hold_net_* [$net getName]]} {
      lappend nets $net
    }
  }
  step eco_route $nets $droute_time_limit
  foreach inst [$block getInsts] {
    set name [$inst getName]
    $inst setPlacementStatus [expr {[dict exists $start_status $name] ? [dict get $start_status $name] : "PLACED"}]
  }
}
write_report 12_finish_memory_hold.rpt [join [concat [list "memory inputs under $memory_hold_margin ps: [llength $memory_pins]"] \
  $memory_report] "\n"]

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
