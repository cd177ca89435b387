# LAYOUT HOOKS
# Steps of flow/*.tcl that the router does with commands of its own. flow/common.tcl calls
# hook_NAME where this file defines it, and its own OpenROAD version otherwise.

# The tree is held to a skew and a register-pin slew; the trunk rule is
# assigned by the flow afterwards.
proc hook_clock_trees {max_skew max_slew} {
  clock_tree_synthesis -max_skew $max_skew -max_sink_slew $max_slew -apply_ndr none
}

# Mends the router's markers that are left and returns their count.
proc hook_route_cleanup {} {
  return [finish_route]
}

# Opens, dead ends and loops of the wiring, by metal alone.
proc hook_wiring_faults {} {
  return [check_wiring]
}

# Repairs setup, hold and limits on extracted parasitics, routing the changed nets again.
proc hook_routed_repair {rounds setup_margin hold_margin time_limit} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -route_args [list -droute_time_limit $time_limit]
}

# The router's own rule check on the routed database; returns the marker count.
proc hook_route_markers {report} {
  detailed_route -check_only -output_drc $report
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp -nocase {^\s*violation type} $line]} {
      incr count
    }
  }
  close $file
  return $count
}

# Extraction handed straight to the timer.
proc hook_extract_for_timing {spef} {
  extract_parasitics -for_timing
}
