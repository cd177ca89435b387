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

# MACRO CLOCK PINS OFF
# The tree builder would give the memories leaf buffers of their own. They
# are taken off before it runs and hung on register leaves afterwards.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm $macro_clock_pin] disconnect
    lappend macros $inst
  }
}

# CLOCK TREES
estimate_parasitics -placement
step clock_trees $clock_max_skew $clock_max_slew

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

# MACRO CLOCK PINS ON REGISTER LEAVES
# Each memory takes the nearest leaf net that clocks registers.
proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# A leaf whose way up to the clock port passes no clock gate.
proc ungated {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 0
    }
    set net [[$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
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
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
      incr registers
    }
  }
  if {$driver ne "NULL" && $registers && [regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]
      && [ungated $driver]} {
    lappend leaves [list {*}[centre_of [$driver getBBox]] $net $registers]
  }
}
set macro_report {}
foreach inst $macros {
  set iterm [$inst findITerm $macro_clock_pin]
  lassign [centre_of [$iterm getBBox]] x y
  set best {}
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net registers
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net $registers]
    }
  }
  lassign $best distance net registers
  $iterm connect $net

  # The memory's clock pin is a large load at the end of a long wire, and
  # routed leaves with one came out over the clock slew limit, so their
  # drivers are raised to the strongest tree buffer.
  foreach driver_pin [$net getITerms] {
    if {[$driver_pin isOutputSignal]} {
      [$driver_pin getInst] swapMaster [[ord::get_db] findMaster $macro_leaf_master]
    }
  }
  lappend macro_report [format "%-40s %-30s registers %4d  driver at %6.1f um" [$inst getName] [$net getName] \
    $registers [expr {double($distance) / [$block getDefUnits]}]]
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
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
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
