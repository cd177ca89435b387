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

# FROZEN PINS
# From release 1.3 on the pins stay where release 1.2's abstract has them,
# whatever order the pin placer would give a new netlist, so a chip placed
# with an earlier release needs no change. Each signal pin takes its shapes
# from the table.
set frozen 0
if {$pin_table ne ""} {
  set shapes {}
  set file [open $pin_table]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 8} {
      error "$pin_table: cannot read '$line'"
    }
    lassign $line name direction use layer x0 y0 x1 y1
    if {$use eq "SIGNAL"} {
      dict lappend shapes $name [list $layer $x0 $y0 $x1 $y1]
    }
  }
  close $file
  set tech [[ord::get_db] getTech]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $shapes $name]} {
      error "pin $name is not in $pin_table"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape [dict get $shapes $name] {
      lassign $shape layer x0 y0 x1 y1
      odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
    $bpin setPlacementStatus PLACED
    incr frozen
  }
  if {$frozen != [dict size $shapes]} {
    error "$frozen pins placed, [dict size $shapes] signal pins in $pin_table"
  }
}

write_report 03_pins.rpt [join [list \
  "west_span    [span {*}$west_span]" \
  "clock_span   [span {*}$clock_span]" \
  "bank_spans   [lmap gap $bank_spans {span {*}$gap}]" \
  "frozen_pins  $frozen"] "\n"]

save_stage 03_pins
