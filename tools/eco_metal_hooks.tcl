# METAL-ONLY ECO HOOKS
# Steps of eco/eco2.tcl that the router does with commands of its own.

# Routes the changed nets globally and in detail, in the session that hook_eco_begin opened, the
# nets in held on their own layer range. Other wires stay where they are unless the router must move
# them.
proc hook_metal_route {nets held layers time_limit} {
  set names {}
  foreach net $held {
    lappend names [get_nets [string map {\[ \\\[ \] \\\]} [$net getName]]]
  }
  set_net_routing -layers $layers $names
  set result [follow_edits -detailed -route_args [list -droute_time_limit $time_limit -skip_antennas]]
  puts "ECO route: $result"
  return $result
}
