source flow/settings.tcl
source flow/common.tcl
set_thread_count $cts_threads
open_stage 08_repair 2
routing_layers
set_routing_layers -clock $trunk_layers

set block [ord::get_db_block]

# TRUNK RULE
lassign [dict values $trunk_ndr] trunk_width trunk_spacing
create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_spacing

# MEMORY CLOCK GATES OFF
# Each memory's clock comes from a clock gate of its own. The tree builder
# would put these gates near the root, a memory 150 ps ahead of the
# registers, so their clock pins are taken off before it runs and hung on the
# tree afterwards.
set macros {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate NULL
  foreach iterm [[[$inst findITerm $macro_clock_pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName]: its clock pin is not driven by a clock gate"
  }
  [$gate findITerm CLK] disconnect
  lappend macros $inst
  lappend macro_gates $gate
}

# CLOCK TREES
# A dont_touch flop stops the tree builder, so the spare flops, whose clock
# pins are tied, are free while it runs.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    lappend spare_flops $inst
  }
}
estimate_parasitics -placement
step clock_trees $clock_max_skew $clock_max_slew
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}

# Trunk nets drive only tree cells and clock gates; nets at register and
# macro pins keep the default rule.
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set tree_loads 0
  set other_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[regexp {^(BUF|HB|INV|CKINV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      incr tree_loads
    } else {
      incr other_loads
    }
  }
  if {$tree_loads && !$other_loads} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "trunk nets with the double rule: $trunks"

# MEMORY CLOCK GATES ON THE TREE
# Most registers sit behind clock gates, so an ungated leaf is often far from
# a memory, and a memory hung on one came out up to 60 ps late. Each memory's
# gate is made strong enough for the clock pin, moved beside it, and fed from
# the ungated tree net whose arrival plus the gate's delay comes nearest the
# mean register arrival. Only nets of strong tree cells take a gate: two gates
# and their wires on a BUFx2's net made the registers below it 50 ps late.
proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# A tree cell whose way up to the clock port passes no clock gate.
proc ungated {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set inst NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "NULL"} {
      return 0
    }
  }
  return 0
}
# Mid-point of the early and late rising arrival of core_clk at a pin, in ps.
proc rise_arrival {pin} {
  set head "(core_clk ^) r "
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

read_sdc_after_tree
estimate_parasitics -placement
set register_mean [mean_clock_arrival core_clk slow]
set sources {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || ![regexp {^(BUF|CKINV|INV)[^x]*x(\d+)} [[[$driver getInst] getMaster] getName] -> kind drive]
      || $drive < $macro_driver_min_drive || ![ungated [$driver getInst]]} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [centre_of [$iterm getBBox]]
  }
  # cfg_clk's tree carries no core_clk arrival.
  if {[catch {rise_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]} arrival]} {
    continue
  }
  lappend sources [list $net $arrival $points]
}

# The nearest-arrival net for a memory whose gate adds the given delay.
proc best_source {inst delay} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  lassign [centre_of [[$inst findITerm $::macro_clock_pin] getBBox]] x y
  set best {}
  foreach source $::sources {
    lassign $source net arrival points
    set distance {}
    foreach point $points {
      set gap [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$distance eq "" || $gap < $distance} {
        set distance $gap
      }
    }
    if {$distance > $::macro_driver_reach * $units} {
      continue
    }
    set wire [expr {$::macro_wire_delay * $distance / $units}]
    set miss [expr {abs($arrival + $delay + $wire - $::register_mean) + $wire}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $net $arrival [expr {double($distance) / $units}]]
    }
  }
  if {$best eq ""} {
    error "no ungated clock net within $::macro_driver_reach um of [$inst getName]"
  }
  return [lrange $best 1 end]
}

# The gate stands just outside the memory's pin edge; legalization moves it to a row.
foreach inst $macros gate $macro_gates {
  lassign [centre_of [[$inst findITerm $macro_clock_pin] getBBox]] x y
  set box [$inst getBBox]
  set side [expr {$x - [$box xMin] < [$box xMax] - $x ? -1 : 1}]
  set edge [expr {$side < 0 ? [$box xMin] : [$box xMax]}]
  $gate swapMaster [[ord::get_db] findMaster $macro_gate_master]
  $gate setLocation [expr {$edge + $side * int(6.0 * [$block getDefUnits])}] $y
  $gate setPlacementStatus PLACED
  lassign [best_source $inst $macro_driver_delay] net
  [$gate findITerm CLK] connect $net
}
detailed_placement
global_connect
estimate_parasitics -placement

# The gate's delay into the large pin depends on its place, so the source is
# picked again with the delay measured at the first choice.
set macro_report {}
foreach inst $macros gate $macro_gates {
  set gate_name [$gate getName]
  set delay [expr {[rise_arrival [get_pins [$inst getName]/$macro_clock_pin]] - [rise_arrival [get_pins $gate_name/CLK]]}]
  lassign [best_source $inst $delay] net arrival distance
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $net
  $gate setDoNotTouch 1
  lappend macro_report [format "%-40s %-30s at %6.1f ps, %5.1f um away, gate %5.1f ps" [$inst getName] \
    [$net getName] $arrival $distance $delay]
}
global_connect
estimate_parasitics -placement
foreach inst $macros {
  lappend macro_report [format "%-40s clock arrival %6.1f ps (register mean %.1f)" [$inst getName] \
    [rise_arrival [get_pins [$inst getName]/$macro_clock_pin]] $register_mean]
}

# CLOCK BALANCE
# cfg_clk has far fewer registers than core_clk, so its tree is shallower.
# The two meet in timed crossings, so a chain of buffers at the cfg_clk port
# brings its mean register arrival up to core_clk's at the slow corner.
read_sdc_after_tree
estimate_parasitics -placement
set core_mean [mean_clock_arrival core_clk slow]
set cfg_mean [mean_clock_arrival cfg_clk slow]
set port_net [[$block findBTerm cfg_clk] getNet]
lassign [centre_of [[$block findBTerm cfg_clk] getBBox]] port_x port_y
set chain {}
set step 0
while {$core_mean - $cfg_mean > $step / 2 && [llength $chain] < $clock_delay_max} {
  set index [llength $chain]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_master] cfg_clk_delay_$index]
  $buffer setLocation [expr {int($port_x)}] [expr {int($port_y + 2000)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block cfg_clk_delayed_$index]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  lappend chain $buffer
  estimate_parasitics -placement
  set before $cfg_mean
  set cfg_mean [mean_clock_arrival cfg_clk slow]
  set step [expr {$cfg_mean - $before}]
}
foreach buffer $chain {
  $buffer setDoNotTouch 1
}
global_connect
lappend macro_report [format "core_clk mean %.1f  cfg_clk mean %.1f  delay buffers %d" $core_mean $cfg_mean [llength $chain]]

# SCAN REORDER
source flow/scan_reorder.tcl
lassign [reorder_scan_chains $scan_chains $sync_pattern $flow_out/09_scan_chains.txt] stretches unloaded
lappend macro_report "scan stretches reordered $stretches, chain buffers removed $unloaded"
global_connect

# TIMING WITH THE TREE
read_sdc_after_tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $flow_out/09_cts_hold_before.rpt
report_check_types -violators -min_delay -max_delay > $flow_out/09_cts_hold_counts.rpt
unset_dont_use $hold_cells
# As at global route, ends that already meet the margin get no padding.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -hold_missed_only
set_dont_use $hold_cells
detailed_placement
check_placement
estimate_parasitics -placement
lappend macro_report [format "after repair: core_clk mean %.1f  cfg_clk mean %.1f" \
  [mean_clock_arrival core_clk slow] [mean_clock_arrival cfg_clk slow]]

# REPORTS
estimate_parasitics -placement
set timing $flow_out/09_cts_timing.rpt
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
report_tns >> $timing
report_clock_skew >> $timing
report_design_area >> $timing
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $timing
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format summary >> $timing
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format summary >> $timing
write_report 09_cts_clocks.rpt [join $macro_report "\n"]

save_stage 09_cts
