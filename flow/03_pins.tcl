source flow/settings.tcl
source flow/common.tcl
set_thread_count 4
open_stage 02_macros 1

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {$names eq ""} {
    error "no ports match $patterns"
  }
  return $names
}

proc span {lo hi} {
  return [format "%.3f-%.3f" $lo $hi]
}

# EDGES AND SPANS
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set middle_y [expr {($core_ly + $core_uy) / 2}]
set keepout $pin_corner_keepout

# Gaps between the south row's macros are the spans where logic meets the
# south edge: the west strip, the four bank strips and the east strip.
set south_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == [$core yMin]} {
    lappend south_macros [list [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] xMax]) / $dbu}]]
  }
}
set south_macros [lsort -real -index 0 $south_macros]
set spans {}
set edge [expr {$core_lx + $keepout}]
foreach macro $south_macros {
  lassign $macro lx ux
  if {$lx - $edge > 1.0} {
    lappend spans [list $edge [expr {$lx - 1.0}]]
  }
  set edge [expr {$ux + 1.0}]
}
lappend spans [list $edge [expr {$core_ux - $keepout}]]
set west_span [lindex $spans 0]
set bank_spans [lrange $spans 1 end-1]

# Clocks, resets and scan_en take the bank strip nearest the middle, where
# the trees start.
set centre_x [expr {($core_lx + $core_ux) / 2}]
set nearest {}
foreach gap $bank_spans {
  set distance [expr {abs(([lindex $gap 0] + [lindex $gap 1]) / 2 - $centre_x)}]
  if {$nearest eq "" || $distance < $nearest} {
    set nearest $distance
    set clock_span $gap
  }
}

# FEEDS WEST, RESULTS EAST
set_io_pin_constraint -pin_names [port_names {direct_*}] \
  -region left:[span [expr {$middle_y + 1.0}] [expr {$core_uy - $keepout}]]
set_io_pin_constraint -pin_names [port_names {consolidated_*}] \
  -region left:[span [expr {$core_ly + $keepout}] [expr {$middle_y - 1.0}]]
set_io_pin_constraint -pin_names [port_names {result_*}] \
  -region right:[span [expr {$core_ly + $keepout}] [expr {$core_uy - $keepout}]]

# REGISTERS, CLOCKS, RESETS AND SCAN SOUTH
set_io_pin_constraint -pin_names [port_names {csr_*}] -region bottom:[span {*}$west_span]
set_io_pin_constraint -pin_names [port_names {core_clk cfg_clk core_rst_n cfg_rst_n scan_en}] \
  -region bottom:[span {*}$clock_span]

# Scan ports of four chains in each bank strip
set chains_per_span [expr {int(ceil(double($scan_chains) / [llength $bank_spans]))}]
for {set index 0} {$index < [llength $bank_spans]} {incr index} {
  set names {}
  for {set chain [expr {$index * $chains_per_span}]} {$chain < min($scan_chains, ($index + 1) * $chains_per_span)} {incr chain} {
    lappend names "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"
  }
  set_io_pin_constraint -pin_names $names -region bottom:[span {*}[lindex $bank_spans $index]]
}

place_pins -hor_layers $pin_layers_hor -ver_layers $pin_layers_ver -corner_avoidance $keepout

write_report 03_pins.rpt [join [list \
  "west_span    [span {*}$west_span]" \
  "clock_span   [span {*}$clock_span]" \
  "bank_spans   [lmap gap $bank_spans {span {*}$gap}]"] "\n"]

save_stage 03_pins
