proc read_libraries {} {
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

proc open_stage {previous {timing 0}} {
  read_db $::flow_out/$previous.odb
  if {$timing} {
    read_libraries
    read_sdc $::sdc_func
    source $::rc_tcl
    set_dont_use $::dont_use
  }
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
