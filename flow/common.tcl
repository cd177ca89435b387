proc read_libraries {{corners 1}} {
  if {$corners == 1} {
    foreach lib [concat $::slow_libs $::macro_libs] {
      read_liberty $lib
    }
    return
  }
  define_corners slow fast
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::fast_libs $::macro_libs] {
    read_liberty -corner fast $lib
  }
}

# timing: 0 none, 1 the slow corner, 2 slow and fast.
proc open_stage {previous {timing 0}} {
  read_db $::flow_out/$previous.odb
  if {$timing} {
    read_libraries $timing
    read_sdc $::sdc_func
    source $::rc_tcl
    set_dont_use $::dont_use
  }
}

# The SDC's port budgets follow the built tree once this is set.
proc read_sdc_after_tree {} {
  set ::clock_tree_built 1
  read_sdc $::sdc_func
  set_propagated_clock [all_clocks]
}

proc routing_layers {} {
  set ::env(MIN_ROUTING_LAYER) $::min_routing_layer
  set ::env(MAX_ROUTING_LAYER) $::max_routing_layer
  set ::env(MIN_CLK_ROUTING_LAYER) $::min_routing_layer
  source $::groute_tcl
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_routing_layer-$::max_routing_layer
}

proc save_stage {name} {
  write_db $::flow_out/$name.odb
  write_def $::flow_out/$name.def
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_near {value step} {
  return [expr {round($value / $step) * $step}]
}

proc write_report {name text} {
  set file [open $::flow_out/$name w]
  puts $file $text
  close $file
  puts $text
}

# STEPS WITH HOOKS
# tools/ may give a step its own commands (FLOW_HOOKS); otherwise these
# OpenROAD versions run, and a step that OpenROAD has no command for stops.
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

# Edits of a routed database (12_finish) may use the router's own commands
# for placing and routing what changed (ECO_HOOKS).
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
  source $::env(ECO_HOOKS)
}

proc step {name args} {
  if {[info procs ::hook_$name] ne ""} {
    return [::hook_$name {*}$args]
  }
  return [::default_$name {*}$args]
}

proc default_clock_trees {max_skew max_slew} {
  clock_tree_synthesis -apply_ndr none
}

proc default_route_cleanup {} {
  error "no command to mend router markers: give the flow a route_cleanup hook"
}

proc default_wiring_faults {} {
  error "no wiring check: give the flow a wiring_faults hook"
}

proc default_routed_repair {rounds setup_margin hold_margin time_limit} {
  error "no routed repair: give the flow a routed_repair hook"
}

proc default_route_markers {report} {
  error "no rule check of the routed database: give the flow a route_markers hook"
}

proc default_eco_begin {} {
  global_route -start_incremental
}

proc default_eco_route {nets time_limit} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_placement
  detailed_route -droute_time_limit $time_limit -bottom_routing_layer $::min_routing_layer \
    -top_routing_layer $::max_routing_layer
}

proc default_extract_for_timing {spef} {
  extract_parasitics
  write_spef $spef
  read_spef $spef
}
