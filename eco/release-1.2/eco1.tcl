source flow/settings.tcl
source flow/common.tcl
set eco_out [from_env ECO_OUT build/eco/layout]
set_thread_count $droute_threads
open_stage final 2
routing_layers
set_routing_layers -clock $trunk_layers
read_sdc_after_tree
set_extraction_rules_file $platform_dir/rcx_patterns.rules

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc write_report_to {path text} {
  set file [open $path w]
  puts $file $text
  close $file
  puts $text
}

# ECO STEPS WITH HOOKS
# The router may give these its own commands (tools/); otherwise the incremental global route of
# OpenROAD and a detailed route of the changed nets run.
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
  source $::env(ECO_HOOKS)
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
  detailed_route -droute_time_limit $time_limit -bottom_routing_layer $::min_routing_layer \
    -top_routing_layer $::max_routing_layer
}

# START STATE
# Every start cell is locked while the ECO runs, so that only its own cells can be placed; the
# status of each is put back before the database is written.
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set start_count [dict size $start_status]
step eco_begin

# REGISTERS
# Registers keep their RTL names with a suffix from synthesis ($_DFF_P_ and the like).
# Names may carry escapes before brackets, which are dropped here.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

set registers [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  set cut [string first "\$_" $name]
  if {$cut > 0} {
    dict set registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

# The scan flops have only QN, so each register is read inverted.
proc register_qn {name} {
  if {![dict exists $::registers $name]} {
    error "register $name is not in the database"
  }
  set net [[[dict get $::registers $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "register $name has no QN net"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follows a net back through buffers and inverters to the net that a logic gate or register drives.
proc repeater_root {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return $net
    }
    set net [[lindex [input_iterms [$driver getInst]] 0] getNet]
  }
}

# THE CLEAR NET
# Each counter's clock gate is enabled by its event or by the shared clear (core reset or a clear of
# every counter). The clear is the one net that, behind buffers and inverters, reaches the enable
# gate of all ten counters.
set counters 10
set roots [dict create]
for {set i 0} {$i < $counters} {incr i} {
  set gate [$block findInst "u_csr.g_counter\[$i\].u_gate.u_cell"]
  if {$gate eq "NULL"} {
    error "clock gate of counter $i is not in the database"
  }
  set enable_driver [driver_of [[$gate findITerm ENA] getNet]]
  foreach iterm [input_iterms [$enable_driver getInst]] {
    dict lappend roots [[repeater_root [$iterm getNet]] getName] $i
  }
}
set clear_root NULL
dict for {name reached} $roots {
  if {[llength [lsort -unique $reached]] == $counters} {
    set clear_root [$block findNet $name]
  }
}
if {$clear_root eq "NULL"} {
  error "no net reaches the enable gates of all $counters counters"
}
puts "ECO: clear net [$clear_root getName]"

# CLEAR TREE
# The buffers and inverters under the clear net, and their leaf pins with their polarity.
set tree_cells {}
set leaves {}
proc walk_tree {net parity} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend ::tree_cells $inst
      walk_tree [[output_iterm $inst] getNet] [expr {$parity ^ [is_inverter $inst]}]
    } else {
      lappend ::leaves [list $iterm $parity]
    }
  }
}
walk_tree $clear_root 0

# Each leaf must feed exactly one counter, through logic, to its registers or clock gate.
proc counter_of {inst} {
  set reached {}
  set seen [dict create]
  set stack [list $inst]
  while {[llength $stack]} {
    set stack [lassign $stack cell]
    if {[dict exists $seen [$cell getName]]} {
      continue
    }
    dict set seen [$cell getName] 1
    if {[regexp {^u_csr\.g_counter\[(\d+)\]\.} [plain_name $cell] -> counter]} {
      lappend reached $counter
      continue
    }
    set master [[$cell getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|DLL|DHL)} $master]} {
      lappend reached [$cell getName]
      continue
    }
    set output [output_iterm $cell]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend stack [$load getInst]
      }
    }
  }
  set reached [lsort -unique $reached]
  if {[llength $reached] != 1 || ![string is integer [lindex $reached 0]]} {
    error "[$inst getName] on the clear net feeds $reached, not one counter"
  }
  return [lindex $reached 0]
}

set leaf_pins [dict create]
foreach leaf $leaves {
  lassign $leaf iterm parity
  dict lappend leaf_pins "[counter_of [$iterm getInst]],$parity" $iterm
}
puts "ECO: [llength $tree_cells] tree cells, [llength $leaves] leaf pins"

# TAKING THE TREE APART
# Every leaf and every tree cell is disconnected, and the tree's own nets go. The clear net and the
# tree's first buffer stay as they are.
set touched_nets [dict create]
proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}
foreach leaf $leaves {
  set iterm [lindex $leaf 0]
  touch [$iterm getNet]
  $iterm disconnect
}
touch $clear_root
set clear_buffer NULL
set free_cells {}
foreach inst $tree_cells {
  set input [lindex [input_iterms $inst] 0]
  if {$clear_buffer eq "NULL" && ![is_inverter $inst] && [$input getNet] eq $clear_root} {
    set clear_buffer $inst
    continue
  }
  lappend free_cells $inst
}
if {$clear_buffer eq "NULL"} {
  error "the clear net drives no buffer"
}
set clear_buffered [[output_iterm $clear_buffer] getNet]
foreach inst $free_cells {
  foreach iterm [list [lindex [input_iterms $inst] 0] [output_iterm $inst]] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne $clear_root && $net ne $clear_buffered} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched_nets [$net getName]
        odb::dbNet_destroy $net
      }
    }
  }
}
touch $clear_buffered
foreach iterm [$clear_buffered getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}

# NEW CELLS AND NETS
set eco_cells {}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

proc new_cell {master name pins} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "cannot make $name of $master"
  }
  foreach {pin net} $pins {
    touch $net
    [$cell findITerm $pin] connect $net
  }
  lappend ::eco_cells $cell
  return $cell
}

proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set n [llength $iterms]
  return [list [expr {$x / $n}] [expr {$y / $n}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# COMMIT TO COUNTER_CLEAR
# The clear net ORs the core reset with the gate that clears every counter, which ANDs the write's
# commit and address with bit 0 and its strobe. That gate's other inputs give a commit to
# COUNTER_CLEAR, whatever the data.
proc cone_has {net register depth} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  if {[string first "$register\$_" [plain_name $inst]] == 0} {
    return 1
  }
  if {$depth == 0 || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [input_iterms $inst] {
    if {[cone_has [$iterm getNet] $register [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

set clear_or [[driver_of $clear_root] getInst]
set clear_all_gate NULL
foreach iterm [input_iterms $clear_or] {
  if {[cone_has [$iterm getNet] u_csr.write_data\[0\] 3]} {
    set clear_all_gate [[driver_of [$iterm getNet]] getInst]
  }
}
if {$clear_all_gate eq "NULL" || ![regexp {^AND} [[$clear_all_gate getMaster] getName]]} {
  error "the clear net's OR has no AND of bit 0 behind it"
}
set commit_terms {}
foreach iterm [input_iterms $clear_all_gate] {
  if {![cone_has [$iterm getNet] u_csr.write_data\[0\] 2]} {
    lappend commit_terms [$iterm getNet]
  }
}
if {[llength $commit_terms] != [llength [input_iterms $clear_all_gate]] - 1} {
  error "[$clear_all_gate getName] does not have bit 0 on exactly one input"
}
set commit_clear [new_net eco_commit_clear]
set commit_pins [list Y $commit_clear]
foreach pin {A B C D E} net $commit_terms {
  if {$net ne ""} {
    lappend commit_pins $pin $net
  }
}
set commit_gate [new_cell AND[llength $commit_terms]x1_ASAP7_75t_L eco_commit_clear_and $commit_pins]

# PER-COUNTER CLEARS
# Counter i is cleared by the clear net or by a commit to COUNTER_CLEAR with bit i+1 and its strobe
# set. Bits 1 to 7 go with strobe 0, bits 8 to 10 with strobe 1. The tree's inverters become the
# counters' inverted clears, each going to the nearest counter; a counter left without one gets a
# new inverter.
set counter_centre [dict create]
for {set i 0} {$i < $counters} {incr i} {
  set pins {}
  foreach parity {0 1} {
    if {[dict exists $leaf_pins "$i,$parity"]} {
      lappend pins {*}[dict get $leaf_pins "$i,$parity"]
    }
  }
  dict set counter_centre $i [centre $pins]
}

proc inverted_leaf_centre {i} {
  if {[dict exists $::leaf_pins "$i,1"]} {
    return [centre [dict get $::leaf_pins "$i,1"]]
  }
  return [dict get $::counter_centre $i]
}

set strong_inverters {}
foreach inst $free_cells {
  if {[regexp {^INVx(\d+)_} [[$inst getMaster] getName] -> drive] && $drive >= 4} {
    lappend strong_inverters $inst
  }
}
set pairs {}
foreach inst $strong_inverters {
  set box [$inst getBBox]
  set place [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  for {set i 0} {$i < $counters} {incr i} {
    lappend pairs [list [distance $place [inverted_leaf_centre $i]] $i $inst]
  }
}
set inverter_of [dict create]
set used [dict create]
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair length i inst
  if {![dict exists $inverter_of $i] && ![dict exists $used [$inst getName]]} {
    dict set inverter_of $i $inst
    dict set used [$inst getName] 1
  }
}

set unused_cells {}
foreach inst $free_cells {
  if {![dict exists $used [$inst getName]]} {
    lappend unused_cells $inst
  }
}

for {set i 0} {$i < $counters} {incr i} {
  set bit [expr {$i + 1}]
  set strobe [expr {$bit / 8}]
  set select [new_net "eco_clear_select_$i"]
  set clear [new_net "eco_counter_clear_$i"]
  set clear_n [new_net "eco_counter_clear_n_$i"]
  new_cell NOR2x1_ASAP7_75t_L "eco_clear_select_nor_$i" [list \
    A [register_qn "u_csr.write_data\[$bit\]"] B [register_qn "u_csr.write_strobe\[$strobe\]"] Y $select]
  new_cell AO21x2_ASAP7_75t_L "eco_counter_clear_ao_$i" [list \
    A1 $commit_clear A2 $select B $clear_buffered Y $clear]
  if {[dict exists $inverter_of $i]} {
    set inverter [dict get $inverter_of $i]
    foreach iterm [$inverter getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $clear
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $clear_n
      }
    }
  } else {
    new_cell INVx4_ASAP7_75t_L "eco_counter_clear_inv_$i" [list A $clear Y $clear_n]
  }
  foreach parity {0 1} net [list $clear $clear_n] {
    if {[dict exists $leaf_pins "$i,$parity"]} {
      foreach iterm [dict get $leaf_pins "$i,$parity"] {
        $iterm connect $net
      }
    }
  }
}

# A buffer of the tree drives the commit to the ten counters. Tree cells that serve nothing else
# stay in place with their inputs on the buffered clear, because the ECO removes no cell.
set commit_buffer NULL
foreach inst $unused_cells {
  if {$commit_buffer eq "NULL" && [regexp {^BUFx} [[$inst getMaster] getName]]} {
    set commit_buffer $inst
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      $iterm connect $clear_buffered
    }
  }
  puts "ECO: [$inst getName] ([[$inst getMaster] getName]) is left without loads"
}
if {$commit_buffer ne "NULL"} {
  set commit_raw [new_net eco_commit_clear_raw]
  foreach iterm [$commit_gate getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $commit_raw
    }
  }
  foreach iterm [$commit_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      catch {$iterm disconnect}
      $iterm connect $commit_raw
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $commit_clear
    }
  }
}

# INFO REVISION
# INFO bit 8 reads 1: the read data register's bit 8 also loads 1 when the read address is INFO
# (0x3C, word 0x0F) and the cfg reset is not seen.
set read_data_8 [dict get $registers "u_csr.read_data\[8\]"]
set old_d [[$read_data_8 findITerm D] getNet]
touch $old_d
[$read_data_8 findITerm D] disconnect
set info_low [new_net eco_info_address_low]
set info_high [new_net eco_info_address_high]
set info_read [new_net eco_info_read]
set new_d [new_net eco_read_data_8]
new_cell NOR2x1_ASAP7_75t_L eco_info_address_low_nor [list \
  A [register_qn "u_csr.read_address\[0\]"] B [register_qn "u_csr.read_address\[1\]"] Y $info_low]
new_cell NOR2x1_ASAP7_75t_L eco_info_address_high_nor [list \
  A [register_qn "u_csr.read_address\[2\]"] B [register_qn "u_csr.read_address\[3\]"] Y $info_high]
new_cell AND5x1_ASAP7_75t_L eco_info_read_and [list \
  A $info_low B $info_high C [register_qn "u_csr.read_address\[4\]"] \
  D [register_qn "u_csr.read_address\[5\]"] E [register_qn u_csr.cfg_rst_seen] Y $info_read]
new_cell OR2x2_ASAP7_75t_L eco_read_data_8_or [list A $old_d B $info_read Y $new_d]
[$read_data_8 findITerm D] connect $new_d
puts "ECO: [llength $eco_cells] new cells"

# FREE SITES
# Only sites that fill covers now are free: sites left empty by the flow lie in keep-outs.
set fill_names [dict create]
foreach name $filler_masters {
  dict set fill_names $name 1
}
set row_of [dict create]
foreach row [$block getRows] {
  set origin [$row getOrigin]
  set site [$row getSite]
  dict set row_of [lindex $origin 1] [list [$row getOrient] [$site getWidth] [$site getHeight] [lindex $origin 0]]
}
set fill_at [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $fill_names [[$inst getMaster] getName]] && [$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend fill_at [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set spans [dict create]
dict for {y fills} $fill_at {
  set merged {}
  foreach fill [lsort -integer -index 0 $fills] {
    lassign $fill x0 x1
    if {[llength $merged] && [lindex $merged end 1] == $x0} {
      lset merged end 1 $x1
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  dict set spans $y $merged
}

# PLACEMENT
# Each new cell goes to the free sites nearest the centre of the cells on its nets, and the fill
# under it is taken out. Fill comes back in the gaps at the end.
set fill_removed 0
proc place_near {cell} {
  set xs {}
  set ys {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $cell && [$inst isPlaced]} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
      }
    }
  }
  if {![llength $xs]} {
    error "[$cell getName] has no placed cell on its nets"
  }
  set tx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set ty [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set width [[$cell getMaster] getWidth]
  set best {}
  dict for {y span_list} $::spans {
    lassign [dict get $::row_of $y] orient site_width height row_x
    set dy [expr {abs($y + $height / 2.0 - $ty)}]
    if {[llength $best] && $dy >= [lindex $best 0]} {
      continue
    }
    foreach span $span_list {
      lassign $span x0 x1
      if {$x1 - $x0 < $width} {
        continue
      }
      set x [expr {$row_x + round(($tx - $width / 2.0 - $row_x) / $site_width) * $site_width}]
      set x [expr {min(max($x, $x0), $x1 - $width)}]
      set cost [expr {$dy + abs($x + $width / 2.0 - $tx)}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $x $y $orient]
      }
    }
  }
  if {![llength $best]} {
    error "no free sites for [$cell getName]"
  }
  lassign $best cost x y orient

  # Fill under the cell
  set kept {}
  set gap_x0 $x
  set gap_x1 [expr {$x + $width}]
  foreach fill [dict get $::fill_at $y] {
    lassign $fill f0 f1 inst
    if {$f1 > $x && $f0 < $x + $width} {
      set gap_x0 [expr {min($gap_x0, $f0)}]
      set gap_x1 [expr {max($gap_x1, $f1)}]
      odb::dbInst_destroy $inst
      incr ::fill_removed
    } else {
      lappend kept $fill
    }
  }
  dict set ::fill_at $y $kept
  set new_spans {}
  foreach span [dict get $::spans $y] {
    lassign $span x0 x1
    if {$x1 <= $gap_x0 || $x0 >= $gap_x1} {
      lappend new_spans $span
      continue
    }
    if {$x0 < $gap_x0} {
      lappend new_spans [list $x0 $gap_x0]
    }
    if {$x1 > $gap_x1} {
      lappend new_spans [list $gap_x1 $x1]
    }
  }
  dict set ::spans $y $new_spans

  $cell setOrient $orient
  $cell setLocation $x $y
  $cell setPlacementStatus LOCKED
  puts [format "ECO: %s at (%.3f, %.3f) %s, %.2f um from its centre" [$cell getName] \
    [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $orient [expr {$cost / double($::dbu)}]]
}

set order {}
foreach pattern {eco_counter_clear_inv* eco_counter_clear_ao* eco_clear_select_nor* eco_commit_clear_and \
  eco_info_address_* eco_info_read_and eco_read_data_8_or} {
  foreach cell $eco_cells {
    if {[string match $pattern [$cell getName]]} {
      lappend order $cell
    }
  }
}
if {[llength $order] != [llength $eco_cells]} {
  error "placement order has [llength $order] of [llength $eco_cells] new cells"
}
foreach cell $order {
  place_near $cell
}
check_placement

# ROUTING
# Only the nets that the ECO changed are routed again.
set nets [dict values $touched_nets]
puts "ECO: [llength $nets] nets to route"
step eco_route $nets $droute_time_limit

# START STATE BACK
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  } else {
    $inst setPlacementStatus PLACED
  }
}

# FILL
filler_placement $filler_masters
global_connect
check_placement

# CHECKS
file mkdir $eco_out
set markers [step route_markers $eco_out/eco_drc.rpt]
set opens [step wiring_faults]
set antennas [check_antennas -report_file $eco_out/eco_antennas.rpt]

# REPORTS
step extract_for_timing $eco_out/eco.spef
set timing $eco_out/eco_timing.rpt
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
report_tns >> $timing
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $timing
set eco_pins {}
foreach cell $eco_cells {
  lappend eco_pins [get_pins -of_objects [get_cells [$cell getName]] -filter "direction == output"]
}
report_checks -path_delay max -corner slow -through $eco_pins -group_path_count 10 -format summary >> $timing
report_checks -path_delay min -corner fast -through $eco_pins -group_path_count 10 -format summary >> $timing
report_checks -path_delay max -corner slow -through $eco_pins >> $timing
report_checks -path_delay min -corner fast -through $eco_pins >> $timing

set fill_count 0
foreach inst [$block getInsts] {
  if {[dict exists $fill_names [[$inst getMaster] getName]]} {
    incr fill_count
  }
}
set names {}
foreach cell $eco_cells {
  lappend names "[$cell getName] [[$cell getMaster] getName]"
}
set reused {}
foreach inst [concat [list $clear_buffer] [dict values $inverter_of] [list $commit_buffer]] {
  if {$inst ne "NULL"} {
    lappend reused "[$inst getName] [[$inst getMaster] getName]"
  }
}
set idle {}
foreach inst $unused_cells {
  if {$inst ne $commit_buffer} {
    lappend idle "[$inst getName] [[$inst getMaster] getName]"
  }
}
write_report_to $eco_out/eco.rpt [join [list \
  "clear_net       [$clear_root getName]" \
  "cells_added     [llength $eco_cells]" \
  "nets_touched    [llength $nets]" \
  "fill_removed    $fill_removed" \
  "fill_now        $fill_count" \
  "router_markers  $markers" \
  "wiring_faults   $opens" \
  "antennas        $antennas" \
  "" "cells" {*}$names \
  "" "reused" {*}$reused \
  "" "idle" {*}$idle \
  "" "nets" {*}[lsort [dict keys $touched_nets]]] "\n"]

write_db $eco_out/final.odb
write_def $eco_out/final.def
write_verilog -remove_cells [concat $tap_master $filler_masters] $eco_out/final.v
