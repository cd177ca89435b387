# ECO HOOKS
# Steps of eco/*.tcl that the router does with commands of its own.

# Opens the router's session of small edits before the ECO changes anything.
proc hook_eco_begin {} {
  follow_edits
}

# Places nothing (every cell is locked), routes the changed nets globally and in detail, and closes
# the session.
proc hook_eco_route {nets time_limit} {
  set result [follow_edits -detailed -route_args [list -droute_time_limit $time_limit]]
  puts "ECO route: $result"
  return $result
}
