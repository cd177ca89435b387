source flow/settings.tcl
source flow/common.tcl
set eco_out [from_env ECO_OUT build/eco/layout]
set chain_file [from_env ECO_CHAINS $flow_out/09_scan_chains.txt]
set_thread_count $droute_threads
open_stage final 2
routing_layers
set_routing_layers -clock $trunk_layers
read_sdc_after_tree
set_extraction_rules_file $platform_dir/rcx_patterns.rules

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# New wires stay below M6, so that M6, M7, V5 and V6 keep release 1.3's masks.
set eco_layers M2-M5
set spare_region west
set spare_reach_um 60.0

proc write_report_to {path text} {
  set file [open $path w]
  puts $file $text
  close $file
  puts $text
}

# ECO STEPS WITH HOOKS
# The router may route the changed nets on a layer range of their own (tools/). OpenROAD has no
# such range for single nets, so there is no default.
if {[info exists ::env(ECO_METAL_HOOKS)] && $::env(ECO_METAL_HOOKS) ne ""} {
  source $::env(ECO_METAL_HOOKS)
}
proc default_metal_route {nets held layers time_limit} {
  error "no layer range for single nets: give the ECO a metal_route hook"
}

# NAMES
# Names may carry escapes before brackets, which are dropped here.
proc plain {name} {
  return [string map {\\ {}} $name]
}

set inst_of [dict create]
foreach inst [$block getInsts] {
  dict set inst_of [plain [$inst getName]] $inst
}

proc inst {name} {
  if {![dict exists $::inst_of $name]} {
    error "$name is not in the database"
  }
  return [dict get $::inst_of $name]
}

# Registers keep their RTL names with a suffix from synthesis ($_DFF_P_ and the like).
set registers [dict create]
dict for {name inst} $inst_of {
  set cut [string first "\$_" $name]
  if {$cut > 0} {
    dict set registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "register $name is not in the database"
  }
  return [dict get $::registers $name]
}

# NETLIST QUERIES
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [master_name $inst]]
}

proc is_inverter {inst} {
  return [regexp {^INV} [master_name $inst]]
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [master_name $inst]]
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

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return [[$iterm getMTerm] getName]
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

# The gate that drives a net, through buffers and inverters.
proc logic_driver {net} {
  set driver [driver_of [repeater_root $net]]
  if {$driver eq "NULL"} {
    error "[$net getName] has no driving gate"
  }
  return [$driver getInst]
}

# Every net of the repeater tree below a net, with its polarity against it (0 same, 1 inverted).
proc repeater_tree {net} {
  set found [list [list $net 0]]
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry here polarity
    foreach iterm [loads_of $here] {
      set cell [$iterm getInst]
      if {![is_repeater $cell]} {
        continue
      }
      set next [output_net $cell]
      if {$next eq "NULL"} {
        continue
      }
      set item [list $next [expr {$polarity ^ [is_inverter $cell]}]]
      lappend found $item
      lappend queue $item
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Layers and cuts of a net's wire that belong to the held upper masks.
proc upper_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set found [dict create]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getBottomLayer] getName]
      if {$layer in {M5 M6}} {
        dict set found V[string index $layer 1] 1
      }
    } elseif {[[$shape getTechLayer] getName] in {M6 M7}} {
      dict set found [[$shape getTechLayer] getName] 1
    }
  }
  return [dict keys $found]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The copy of a signal with the given polarity and no wire on M6 or M7 whose driver lies nearest a
# point.
proc nearest_copy {net polarity point} {
  set best {}
  foreach entry [repeater_tree $net] {
    lassign $entry candidate sense
    if {$sense != $polarity || [llength [upper_layers $candidate]]} {
      continue
    }
    set driver [driver_of $candidate]
    set cost [distance [centre [$driver getInst]] $point]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $candidate]
    }
  }
  if {![llength $best]} {
    error "no copy of [$net getName] with polarity $polarity"
  }
  return [lindex $best 1]
}

# Whether a net reaches a pin through at most depth cells.
proc reaches {net target depth} {
  foreach iterm [loads_of $net] {
    if {$iterm eq $target} {
      return 1
    }
    set cell [$iterm getInst]
    if {$depth > 0 && ![is_flop $cell]} {
      set next [output_net $cell]
      if {$next ne "NULL" && [reaches $next $target [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# EDITS
# Every net whose pins change is routed again: the new nets, the nets that lost or gained a pin,
# and the spare tie nets that an input leaves.
set touched [dict create]
set used_spares {}
set edits {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  $net setSigType SIGNAL
  touch $net
  return $net
}

# A dont_touch cell, such as a port buffer, is freed for its edit and held again before routing. A
# dont_touch net, such as a spare tie, is held again once it is routed.
set held_cells [dict create]
set held_nets [dict create]

proc move_pin {inst pin net} {
  if {[$inst isDoNotTouch]} {
    dict set ::held_cells [$inst getName] $inst
    $inst setDoNotTouch 0
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      dict set ::held_nets [$old getName] $old
    }
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
  }
  if {[$net isDoNotTouch]} {
    dict set ::held_nets [$net getName] $net
  }
  $net setDoNotTouch 0
  $iterm connect $net
  touch $net
  lappend ::edits [format "%-44s %-4s %s -> %s" [plain [$inst getName]] $pin \
    [expr {$old eq "NULL" ? "-" : [plain [$old getName]]}] [plain [$net getName]]]
}

# SPARES
# Only spares of the register block's region are taken, each the nearest free one of its kind.
set spare_pool {}
dict for {name inst} $inst_of {
  if {[regexp "^spare_${spare_region}_(\\d+)_(\[A-Za-z0-9\]+)_(\\d+)\$" $name -> island kind index] && $kind ne "tie"} {
    lappend spare_pool [list $name $kind $inst]
  }
}
puts "ECO: [llength $spare_pool] spare gates and flops in the $spare_region strip"

proc take_spare {kinds point use} {
  set best {}
  foreach kind $kinds {
    foreach entry $::spare_pool {
      lassign $entry name spare_kind inst
      if {$spare_kind ne $kind || [lsearch -exact $::used_spares $name] >= 0} {
        continue
      }
      set cost [distance [centre $inst] $point]
      if {$cost <= $::spare_reach_um && (![llength $best] || $cost < [lindex $best 0])} {
        set best [list $cost $name $inst]
      }
    }
    if {[llength $best]} {
      break
    }
  }
  if {![llength $best]} {
    error "no spare $kinds within $::spare_reach_um um of $point for $use"
  }
  lassign $best cost name inst
  lappend ::used_spares $name
  $inst setDoNotTouch 0
  lappend ::spare_uses [format "%-28s %-22s %6.1f um  %s" $name [master_name $inst] $cost $use]
  return $inst
}
set spare_uses {}

# CLOCK OF CONTROL
# Arrival, slew and load of the control register's clock before the ECO, for the same figures after it.
proc clock_figures {stage gate} {
  set net [pin_net $gate GCLK]
  set lines [list [format "%-7s %-40s %9s %9s %7s" $stage "clock pin" "late ps" "early ps" "slew ps"]]
  foreach iterm [loads_of $net] {
    set pin [get_pins "[plain [[$iterm getInst] getName]]/[pin_name $iterm]"]
    lappend lines [format "%-7s %-40s %9.1f %9.1f %7.1f" $stage [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_property $pin slew_max]]
  }
  set capacitance [get_property [get_nets [plain [$net getName]]] capacitance]
  lappend lines [format "%-7s %s: %d loads, %.2f fF" $stage [plain [$net getName]] [llength [loads_of $net]] $capacitance]
  return $lines
}
file mkdir $eco_out
step extract_for_timing $eco_out/eco_start.spef
set clock_before [clock_figures before [inst u_csr.u_control_gate.u_cell]]

# START STATE
# Nothing is placed or moved: every cell keeps its place and status.
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [master_name $inst]]
}
step eco_begin

# CONTROL REGISTER
# FREEZE is CONTROL bit 2, clocked like bits 1:0 by the control register's clock gate.
set control_gate [inst u_csr.u_control_gate.u_cell]
set control_clock [pin_net $control_gate GCLK]
set control_flops {}
foreach iterm [loads_of $control_clock] {
  if {[is_flop [$iterm getInst]]} {
    lappend control_flops [$iterm getInst]
  }
}
if {[llength $control_flops] != 2} {
  error "the control clock gate clocks [llength $control_flops] flops, not the two enables"
}
set control_point [centre $control_gate]

set freeze [take_spare SDFHx1 $control_point "FREEZE, CONTROL bit 2"]
set freeze_n [new_net eco_freeze_n]
set freeze_net [new_net eco_freeze]
move_pin $freeze CLK $control_clock
move_pin $freeze QN $freeze_n
set freeze_point [centre $freeze]
set freeze_inverter [take_spare INVx2 $freeze_point "FREEZE for the counter gates"]
move_pin $freeze_inverter A $freeze_n
move_pin $freeze_inverter Y $freeze_net

# D = !core_rst & (strobe0 ? wdata[2] : freeze), as a NOR2 of the core reset and an AO22 that gives
# the inverted next value.
set strobe_n [pin_net [register u_csr.write_strobe\[0\]] QN]
set data_2_n [pin_net [register u_csr.write_data\[2\]] QN]
set core_reset [pin_net [register u_core_sync.sync_out] QN]
set strobe [nearest_copy $strobe_n 1 $freeze_point]
set strobe_n [nearest_copy $strobe_n 0 $freeze_point]
set core_reset [nearest_copy $core_reset 0 $freeze_point]
set next_n [new_net eco_freeze_next_n]
set freeze_d [new_net eco_freeze_d]
set select [take_spare AO22x1 $freeze_point "FREEZE write select, inverted"]
move_pin $select A1 $strobe
move_pin $select A2 $data_2_n
move_pin $select B1 $strobe_n
move_pin $select B2 $freeze_n
move_pin $select Y $next_n
set reset_gate [take_spare NOR2x1 $freeze_point "FREEZE core reset"]
move_pin $reset_gate A $core_reset
move_pin $reset_gate B $next_n
move_pin $reset_gate Y $freeze_d
move_pin $freeze D $freeze_d

# SCAN
# FREEZE follows the last control flop on its chain. That chain's last flop moves to the head of the
# shortest chain that starts nearest to it, so the lengths stay within one.
set chains [dict create]
set file [open $chain_file]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) (.*)$} $line -> index names]} {
    set flops {}
    foreach name $names {
      lappend flops [plain $name]
    }
    dict set chains $index $flops
  }
}
close $file
if {[dict size $chains] != 16} {
  error "$chain_file holds [dict size $chains] chains"
}

set last_control {}
dict for {index flops} $chains {
  foreach flop $control_flops {
    set at [lsearch -exact $flops [plain [$flop getName]]]
    if {$at >= 0 && (![llength $last_control] || ($index == [lindex $last_control 0] && $at > [lindex $last_control 1]))} {
      set last_control [list $index $at $flop]
    }
  }
}
lassign $last_control control_chain control_at control_last
set control_flops_chain [dict get $chains $control_chain]
set after [inst [lindex $control_flops_chain [expr {$control_at + 1}]]]
set scan_in_net [pin_net $after SI]
move_pin $after SI $freeze_n
move_pin $freeze SI $scan_in_net

# SE comes from a spare buffer on a full scan_en buffer's output, which hands it two of its loads.
set best {}
foreach net [$block getNets] {
  if {![string match scan_en_0_* [$net getName]]} {
    continue
  }
  set loads [loads_of $net]
  if {[llength $loads] < $scan_buffer_fanout} {
    continue
  }
  set cost [distance [centre [[driver_of $net] getInst]] $freeze_point]
  if {![llength $best] || $cost < [lindex $best 0]} {
    set best [list $cost $net]
  }
}
if {![llength $best]} {
  error "no full scan_en buffer"
}
set full_enable [lindex $best 1]
set enable_buffer [take_spare BUFx4 $freeze_point "scan enable of FREEZE and two loads of [plain [$full_enable getName]]"]
set buffer_point [centre $enable_buffer]
set scan_enable [new_net eco_scan_en]
move_pin $enable_buffer A $full_enable
move_pin $enable_buffer Y $scan_enable
set nearest {}
foreach iterm [loads_of $full_enable] {
  if {[$iterm getInst] ne $enable_buffer} {
    lappend nearest [list [distance [centre [$iterm getInst]] $buffer_point] $iterm]
  }
}
foreach entry [lrange [lsort -real -index 0 $nearest] 0 1] {
  set iterm [lindex $entry 1]
  move_pin [$iterm getInst] [pin_name $iterm] $scan_enable
}
move_pin $freeze SE $scan_enable

# Chain border: a flop near the end of the control chain moves to the head of the shortest chain
# that starts nearest to it. The flop nearest the end whose scan nets have no wire on M6 or M7 is
# taken: its SI net passes to the flop or scan output after it, and its QN net takes the old head's
# SI.
set target {}
set tail_point [centre [inst [lindex $control_flops_chain end]]]
set shortest [tcl::mathfunc::min {*}[lmap {index flops} $chains {llength $flops}]]
dict for {index flops} $chains {
  if {$index == $control_chain || [llength $flops] != $shortest} {
    continue
  }
  set cost [distance [centre [inst [lindex $flops 0]]] $tail_point]
  if {![llength $target] || $cost < [lindex $target 0]} {
    set target [list $cost $index]
  }
}
lassign $target target_cost target_chain
set head [inst [lindex [dict get $chains $target_chain] 0]]
set head_in [pin_net $head SI]
if {[llength [upper_layers $head_in]]} {
  error "the SI net of chain $target_chain's head has wires on M6 or M7"
}

set moved {}
for {set back 1} {$back <= 10 && ![llength $moved]} {incr back} {
  set flop [inst [lindex $control_flops_chain end-[expr {$back - 1}]]]
  set flop_in [pin_net $flop SI]
  set flop_out [pin_net $flop QN]
  set next_pins {}
  foreach iterm [loads_of $flop_out] {
    set cell [$iterm getInst]
    if {$back == 1 && [is_repeater $cell] && [[output_net $cell] getBTerms] ne ""} {
      lappend next_pins $iterm
    }
    if {$back > 1 && $cell eq [inst [lindex $control_flops_chain end-[expr {$back - 2}]]] && [pin_name $iterm] eq "SI"} {
      lappend next_pins $iterm
    }
  }
  if {[llength $next_pins] != 1 || [llength [upper_layers $flop_in]] || [llength [upper_layers $flop_out]]} {
    continue
  }
  set moved [list $back $flop $flop_in $flop_out [lindex $next_pins 0]]
}
if {![llength $moved]} {
  error "no flop among the last ten of chain $control_chain has scan nets below M6"
}
lassign $moved back moved_flop moved_in moved_out next_pin
if {[pin_net $moved_flop CLK] ne [pin_net $head CLK]} {
  error "[plain [$moved_flop getName]] and chain $target_chain's head are on different clock nets"
}
move_pin [$next_pin getInst] [pin_name $next_pin] $moved_in
move_pin $moved_flop SI $head_in
move_pin $head SI $moved_out
puts [format "ECO: %s, %d from the end of chain %d, moves to the head of chain %d, %.1f um from the chain's end" \
  [plain [$moved_flop getName]] $back $control_chain $target_chain $target_cost]

set moved_name [plain [$moved_flop getName]]
set new_control_chain [linsert $control_flops_chain [expr {$control_at + 1}] [plain [$freeze getName]]]
set new_control_chain [lsearch -all -inline -not -exact $new_control_chain $moved_name]
dict set chains $control_chain $new_control_chain
dict set chains $target_chain [linsert [dict get $chains $target_chain] 0 $moved_name]
set lengths [lmap {index flops} $chains {llength $flops}]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "chain lengths $lengths differ by more than one"
}
set next_flop [plain [[$next_pin getInst] getName]]

# COUNTER GATES
# Each counter's clock gate is enabled by a NAND2 of its clear and its event, both active low. Where
# the event's net has no wire on M6 or M7, its NAND2 input takes event_n | freeze instead: an AO21
# with both A inputs on freeze, or an OR4 with two inputs left on the tie. Otherwise the clock gate
# takes (enable & !freeze) | clear from an AO21, whose clear comes from a NOR2 with both inputs on
# the active-low clear, so that neither the event's nor the clear's long wire is touched.
set event_side {}
set enable_side {}
for {set i 0} {$i < 10} {incr i} {
  set gate [inst "u_csr.g_counter\[$i\].u_gate.u_cell"]
  set enable_net [pin_net $gate ENA]
  set enable [logic_driver $enable_net]
  if {![regexp {^NAND2} [master_name $enable]] || [driver_of $enable_net] ne [$enable findITerm Y]} {
    error "counter $i: the clock gate enable is not driven straight from a NAND2"
  }
  set event_pins {}
  set clear_pins {}
  foreach iterm [input_iterms $enable] {
    set root [driver_of [repeater_root [$iterm getNet]]]
    if {$root ne "NULL" && [is_flop [$root getInst]]} {
      lappend event_pins $iterm
    } else {
      lappend clear_pins $iterm
    }
  }
  if {[llength $event_pins] != 1 || [llength $clear_pins] != 1} {
    error "counter $i: [llength $event_pins] enable inputs come from a register"
  }
  set event_pin [lindex $event_pins 0]
  set clear_pin [lindex $clear_pins 0]
  if {![llength [upper_layers [$event_pin getNet]]]} {
    lappend event_side [list $i $enable $event_pin]
  } elseif {![llength [upper_layers $enable_net]] && ![llength [upper_layers [$clear_pin getNet]]]} {
    lappend enable_side [list $i $gate $enable_net [$clear_pin getNet]]
  } else {
    error "counter $i: the event, enable and clear nets all have wires on M6 or M7"
  }
}

foreach entry $enable_side {
  lassign $entry i gate enable_net clear_n
  set point [centre $gate]
  set clear [new_net eco_counter_${i}_clear]
  set gated [new_net eco_counter_${i}_enable]
  set inverter [take_spare NOR2x1 $point "counter $i clear, inverted"]
  move_pin $inverter A $clear_n
  move_pin $inverter B $clear_n
  move_pin $inverter Y $clear
  set cell [take_spare AO21x1 $point "counter $i clock gate enable, gated by FREEZE"]
  move_pin $cell A1 $enable_net
  move_pin $cell A2 $freeze_n
  move_pin $cell B $clear
  move_pin $cell Y $gated
  move_pin $gate ENA $gated
}

# Nearest pairs first, AO21 before OR4.
set pending $event_side
while {[llength $pending]} {
  set best {}
  foreach entry $pending {
    set point [centre [lindex $entry 1]]
    foreach kind {AO21x1 OR4x1} {
      foreach spare $spare_pool {
        lassign $spare name spare_kind spare_inst
        if {$spare_kind ne $kind || [lsearch -exact $used_spares $name] >= 0} {
          continue
        }
        set reach [distance [centre $spare_inst] $point]
        set cost [expr {$reach + ($kind eq "OR4x1" ? 1000 : 0)}]
        if {$reach <= $spare_reach_um && (![llength $best] || $cost < [lindex $best 0])} {
          set best [list $cost $entry $kind]
        }
      }
    }
  }
  if {![llength $best]} {
    error "no AO21 or OR4 spare left for the counter gates"
  }
  lassign $best cost entry kind
  set pending [lsearch -all -inline -not -exact $pending $entry]
  lassign $entry i enable event_pin
  set event_net [$event_pin getNet]
  set gated [new_net eco_counter_${i}_event_n]
  set cell [take_spare $kind [centre $enable] "counter $i event, gated by FREEZE"]
  if {$kind eq "AO21x1"} {
    move_pin $cell A1 $freeze_net
    move_pin $cell A2 $freeze_net
    move_pin $cell B $event_net
  } else {
    move_pin $cell A $event_net
    move_pin $cell B $freeze_net
  }
  move_pin $cell Y $gated
  move_pin $enable [pin_name $event_pin] $gated
}

# READ BIT 2
# The read data register's bit 2 loads the inverse of an AND5 of active-low terms (behind a NOR2
# with the interface reset). CONTROL's term is the read mux's active-low CONTROL select, which
# already serves bits 0 and 1, ORed with FREEZE's QN, and an OA21 ANDs it into one AND5 input.
proc read_gate {bit} {
  return [logic_driver [pin_net [register u_csr.read_data\[$bit\]] D]]
}

set direct_enable_n [pin_net [register u_csr.direct_enable] QN]
set read_0 [[register u_csr.read_data\[0\]] findITerm D]
set select_n {}
foreach iterm [loads_of $direct_enable_n] {
  set cell [$iterm getInst]
  if {[is_flop $cell] || [is_repeater $cell] || ![reaches [output_net $cell] $read_0 4]} {
    continue
  }
  set group [string index [pin_name $iterm] 0]
  foreach other [input_iterms $cell] {
    set net [$other getNet]
    if {[string index [pin_name $other] 0] eq $group && $net ne $direct_enable_n} {
      lappend select_n $net
    }
  }
}
set select_n [lsort -unique $select_n]
if {[llength $select_n] != 1} {
  error "[llength $select_n] CONTROL selects found beside direct_enable in read bit 0"
}
set select_n [lindex $select_n 0]

set bit_2_out [read_gate 2]
set bit_2_and {}
foreach iterm [input_iterms $bit_2_out] {
  set cell [logic_driver [$iterm getNet]]
  if {[regexp {^AND5} [master_name $cell]]} {
    lappend bit_2_and $cell
  }
}
if {[llength $bit_2_and] != 1} {
  error "read bit 2 has [llength $bit_2_and] AND5 behind its last gate"
}
set bit_2_and [lindex $bit_2_and 0]
set bit_2_pin [$bit_2_and findITerm E]
set bit_2_old [$bit_2_pin getNet]
set bit_2_term [new_net eco_read_2_control]
set control_term [take_spare OA21x2 [centre $bit_2_and] "read bit 2, CONTROL term"]
move_pin $control_term A1 $select_n
move_pin $control_term A2 $freeze_n
move_pin $control_term B $bit_2_old
move_pin $control_term Y $bit_2_term
move_pin $bit_2_and E $bit_2_term

# INFO
# Read bit 8 is the inverse of an AND5 whose active-low INFO select also serves six other bits. The
# term leaves bit 8 at its gate: that input joins another input of the same AND5. Bit 9 is an OAI21
# whose B input takes the INFO select through a spare AND4, so that bit 9 reads 1 at INFO.
set bit_8_and [read_gate 8]
if {![regexp {^AND5} [master_name $bit_8_and]]} {
  error "read bit 8 comes from [master_name $bit_8_and], not an AND5"
}
set read_30 [[register u_csr.read_data\[30\]] findITerm D]
set read_17 [[register u_csr.read_data\[17\]] findITerm D]
set info_pins {}
foreach iterm [input_iterms $bit_8_and] {
  set net [$iterm getNet]
  if {[reaches $net $read_30 4] && [reaches $net $read_17 4]} {
    lappend info_pins $iterm
  }
}
if {[llength $info_pins] != 1} {
  error "read bit 8's AND5 has [llength $info_pins] inputs that reach bits 17 and 30"
}
set info_pin [lindex $info_pins 0]
set info_n [$info_pin getNet]
set join_pin {}
foreach iterm [input_iterms $bit_8_and] {
  if {$iterm ne $info_pin && ![llength $join_pin]} {
    set join_pin $iterm
  }
}
move_pin $bit_8_and [pin_name $info_pin] [$join_pin getNet]

set bit_9_gate [read_gate 9]
if {![regexp {^OAI21} [master_name $bit_9_gate]]} {
  error "read bit 9 comes from [master_name $bit_9_gate], not an OAI21"
}
set bit_9_old [pin_net $bit_9_gate B]
set bit_9_term [new_net eco_read_9_info]
if {![llength [upper_layers $bit_9_old]]} {
  set info_term [take_spare AND4x1 [centre $bit_9_gate] "read bit 9, INFO term"]
  move_pin $info_term A $bit_9_old
  move_pin $info_term B $bit_9_old
  move_pin $info_term C $info_n
  move_pin $info_term D $info_n
  move_pin $info_term Y $bit_9_term
  move_pin $bit_9_gate B $bit_9_term
} else {
  # The OAI21's B net has wires on M6 or M7, so its output is ORed with the INFO select after it:
  # a NAND2 of the active-low select and the inverted output.
  set bit_9_out [output_net $bit_9_gate]
  if {[llength [upper_layers $bit_9_out]] || [llength [loads_of $bit_9_out]] != 1} {
    error "read bit 9's OAI21 output is not a clean net of one load"
  }
  set bit_9_load [lindex [loads_of $bit_9_out] 0]
  set bit_9_n [new_net eco_read_9_n]
  set inverter [take_spare INVx2 [centre $bit_9_gate] "read bit 9, inverted"]
  move_pin $inverter A $bit_9_out
  move_pin $inverter Y $bit_9_n
  set info_term [take_spare NAND2x1 [centre $bit_9_gate] "read bit 9, INFO term"]
  move_pin $info_term A $info_n
  move_pin $info_term B $bit_9_n
  move_pin $info_term Y $bit_9_term
  move_pin [$bit_9_load getInst] [pin_name $bit_9_load] $bit_9_term
}

# DONT_TOUCH
# The used spares stay dont_touch, so the router neither sizes nor buffers them.
foreach name $used_spares {
  [inst $name] setDoNotTouch 1
}
dict for {name inst} $held_cells {
  $inst setDoNotTouch 1
}

# ROUTING
# Every changed net is routed again below M6. None of them had wires on M6 or M7, so those masks
# keep release 1.3's shapes.
set nets [dict values $touched]
set upper {}
foreach net $nets {
  if {[llength [upper_layers $net]]} {
    lappend upper "[$net getName] ([upper_layers $net])"
  }
}
if {[llength $upper]} {
  error "changed nets with wires on M6 or M7: $upper"
}
set held $nets
puts "ECO: [llength $nets] nets to route below M6, [llength $used_spares] spares used"
set route_result [step metal_route $nets $held $eco_layers $droute_time_limit]

dict for {name net} $held_nets {
  $net setDoNotTouch 1
}

# START STATE KEPT
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_status $name]} {
    lappend moved "added $name"
    continue
  }
  lassign [dict get $start_status $name] status location master
  if {[$inst getLocation] ne $location || [master_name $inst] ne $master} {
    lappend moved "changed $name"
  }
}
if {[dict size $start_status] != [llength [$block getInsts]]} {
  lappend moved "cell count [llength [$block getInsts]] against [dict size $start_status]"
}
if {[llength $moved]} {
  error "the ECO changed cells: [lrange $moved 0 9]"
}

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
foreach name $used_spares {
  lappend eco_pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
}
report_checks -path_delay max -corner slow -through $eco_pins -group_path_count 20 -format summary >> $timing
report_checks -path_delay min -corner fast -through $eco_pins -group_path_count 20 -format summary >> $timing
report_checks -path_delay max -corner slow -through $eco_pins >> $timing
report_checks -path_delay min -corner fast -through $eco_pins >> $timing
report_checks -path_delay min -corner fast -to [get_pins -of_objects [get_cells [plain [$freeze getName]]] -filter "direction == input"] >> $timing
report_checks -path_delay min -corner fast -to [get_pins [plain [$head getName]]/SI] >> $timing
report_checks -path_delay min -corner fast -to [get_pins $moved_name/SI] >> $timing
if {[get_pins -quiet $next_flop/SI] ne ""} {
  report_checks -path_delay min -corner fast -to [get_pins $next_flop/SI] >> $timing
}

# The spare flop's clock: its arrival against CONTROL's other bits, before and after.
set clock_report $eco_out/eco_clock.rpt
write_report_to $clock_report [join [concat $clock_before [clock_figures after $control_gate]] "\n"]
foreach flop [concat $control_flops [list $freeze]] {
  report_checks -path_delay min -corner fast -to [get_pins [plain [$flop getName]]/D] -format full_clock_expanded >> $clock_report
}

set file [open $eco_out/registers.txt w]
puts $file "# spare flops that hold an RTL register: instance, register"
puts $file "[plain [$freeze getName]] u_csr.freeze"
close $file

set file [open $eco_out/spares_used.txt w]
puts $file "# spares that the ECO connected, one instance a line"
foreach name [lsort $used_spares] {
  puts $file $name
}
close $file

set file [open $eco_out/scan_chains.txt w]
dict for {index flops} $chains {
  set names {}
  foreach name $flops {
    lappend names [string map {\[ \\\[ \] \\\]} $name]
  }
  puts $file "chain $index [join $names { }]"
}
close $file

write_report_to $eco_out/eco.rpt [join [list \
  "spares_used     [llength $used_spares]" \
  "nets_touched    [llength $nets]" \
  "route           $route_result" \
  "router_markers  $markers" \
  "wiring_faults   $opens" \
  "antennas        $antennas" \
  "" "spares" {*}$spare_uses \
  "" "pins" {*}$edits \
  "" "nets" {*}[lsort [dict keys $touched]]] "\n"]

write_db $eco_out/final.odb
write_def $eco_out/final.def
write_verilog -remove_cells [concat $tap_master $filler_masters] $eco_out/final.v
