source flow/settings.tcl
source flow/common.tcl
set_thread_count 4
open_stage 06_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Splits items {x y payload} into groups of the given sizes, cutting the
# longer side of their bounding box each time.
proc bisect {items sizes} {
  if {[llength $sizes] == 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -real -index [expr {$wide ? 0 : 1}] $items]
  set half [expr {[llength $sizes] / 2}]
  set left_sizes [lrange $sizes 0 $half-1]
  set left_count [tcl::mathop::+ {*}$left_sizes]
  return [concat [bisect [lrange $items 0 $left_count-1] $left_sizes] \
                 [bisect [lrange $items $left_count end] [lrange $sizes $half end]]]
}

proc even_sizes {total groups} {
  set sizes {}
  for {set index 0} {$index < $groups} {incr index} {
    lappend sizes [expr {$total / $groups + ($index < $total % $groups ? 1 : 0)}]
  }
  return $sizes
}

# Orders items in vertical bands, alternating direction, from the south-west
# corner. An even number of bands ends the chain on the south side too, where
# its ports are. Links then run mostly north-south, on M3, M5 and M7, and
# leave M2, M4 and M6 to the east-west traffic, which alone can cross the
# memories on M6.
proc serpentine {items} {
  if {[llength $items] < 2} {
    return $items
  }
  set bands [expr {max(2, 2 * int(round(sqrt([llength $items]) / 4)))}]
  set per_band [expr {int(ceil(double([llength $items]) / $bands))}]
  set items [lsort -real -index 0 $items]
  set ordered {}
  for {set band 0} {$band * $per_band < [llength $items]} {incr band} {
    set column [lsort -real -index 1 [lrange $items [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]]
    if {$band % 2} {
      set column [lreverse $column]
    }
    lappend ordered {*}$column
  }
  return $ordered
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follows a pin's net back through buffers, inverters and clock gates to a
# port or to the first other cell; returns {source inversions}.
proc trace_back {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return [list none $inversions]
    }
    if {[$source getTypeName] eq "dbBTerm"} {
      return [list [$source getName] $inversions]
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      if {[string match *INV* $master]} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return [list $inst $inversions]
    }
  }
  return [list none $inversions]
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $iterm connect $net
  }
  return $net
}

proc add_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# SCAN FLOPS, CLOCK DOMAINS AND SYNCHRONIZERS
set domains {}
set domain_of {}
set sync_first {}
set sync_second {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  # Spare flops stay off the chains until a metal fix puts one in.
  if {![regexp {^SDF([HL])x} $master -> level] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [trace_back [$inst findITerm CLK]] root inversions
  if {$root eq "none"} {
    error "no clock reaches [$inst getName]"
  }
  if {[string match _* $root]} {
    set root [$root getName]
  }
  set edge [expr {(($level eq "H") ^ ($inversions % 2)) ? "rise" : "fall"}]
  set domain "$root $edge"
  dict lappend domains $domain $inst
  dict set domain_of $inst $domain
  if {[regexp -nocase $sync_pattern [$inst getName]]} {
    set source [lindex [trace_back [$inst findITerm D]] 0]
    if {[string match _* $source] && [regexp -nocase $sync_pattern [$source getName]] \
        && [regexp {^SDF} [[$source getMaster] getName]]} {
      dict set sync_second [$source getName] $inst
      continue
    }
    dict set sync_first [$inst getName] 1
  }
}
set flop_count 0
dict for {domain members} $domains {
  incr flop_count [llength $members]
}
if {$flop_count == 0} {
  error "no scan flops"
}

# Falling-edge flops shift ahead of rising-edge ones; crossings between
# domains get a lockup latch.
set domain_order [lsort -command {apply {{a b} {
  set rank_a [expr {[lindex $a 1] eq "fall" ? 0 : 1}]
  set rank_b [expr {[lindex $b 1] eq "fall" ? 0 : 1}]
  if {$rank_a != $rank_b} { return [expr {$rank_a - $rank_b}] }
  return [string compare $a $b]
}}} [dict keys $domains]]

# CHAINS BY LOCATION
set items {}
dict for {domain members} $domains {
  set rank [lsearch $domain_order $domain]
  foreach inst $members {
    lappend items [list {*}[centre $inst] [list $rank $inst]]
  }
}
set groups [bisect $items [even_sizes $flop_count $scan_chains]]

# Chains are numbered by the x of their scan_in pins, and groups by the x of
# their centres, so that each chain starts near its pins.
set pin_x {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "$scan_in_port\[$chain\]"]
  if {$bterm eq "NULL"} {
    error "no port $scan_in_port\[$chain\]"
  }
  set box [$bterm getBBox]
  lappend pin_x [list [expr {([$box xMin] + [$box xMax]) / 2}] $chain]
}
set chain_order [lmap pair [lsort -real -index 0 $pin_x] {lindex $pair 1}]
set group_x {}
foreach group $groups {
  set xs [lmap item $group {lindex $item 0}]
  lappend group_x [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] $group]
}
set chains {}
foreach pair [lsort -real -index 0 $group_x] chain $chain_order {
  set group [lindex $pair 1]
  set ordered {}
  foreach rank [lsort -integer -unique [lmap item $group {lindex $item 2 0}]] {
    set part [lsearch -all -inline -index {2 0} -integer $group $rank]
    lappend ordered {*}[lmap item [serpentine $part] {lindex $item 2 1}]
  }
  # A chain must not end on a synchronizer's first stage.
  if {[dict exists $sync_first [[lindex $ordered end] getName]]} {
    for {set index [expr {[llength $ordered] - 2}]} {$index >= 0} {incr index -1} {
      if {![dict exists $sync_first [[lindex $ordered $index] getName]]} {
        set swap [lindex $ordered $index]
        lset ordered $index [lindex $ordered end]
        lset ordered end $swap
        break
      }
    }
  }
  dict set chains $chain $ordered
}

# A synchronizer's first stage must drive its second stage alone, so the
# second stage follows it directly in the chain. It trades places with the
# flop that stood there, which may sit in another chain; lengths stay even.
set position {}
dict for {chain members} $chains {
  set index 0
  foreach inst $members {
    dict set position [$inst getName] [list $chain $index]
    incr index
  }
}
dict for {first second} $sync_second {
  if {![dict exists $sync_first $first]} {
    continue
  }
  lassign [dict get $position $first] chain index
  set members [dict get $chains $chain]
  if {$index == [llength $members] - 1} {
    error "synchronizer stage $first ends chain $chain"
  }
  set next [lindex $members $index+1]
  if {$next eq $second} {
    continue
  }
  lassign [dict get $position [$second getName]] other_chain other_index
  set other_members [dict get $chains $other_chain]
  if {$other_chain == $chain} {
    set other_members $members
  }
  lset other_members $other_index $next
  if {$other_chain == $chain} {
    set members $other_members
  } else {
    dict set chains $other_chain $other_members
  }
  lset members $index+1 $second
  dict set chains $chain $members
  dict set position [$next getName] [list $other_chain $other_index]
  dict set position [$second getName] [list $chain [expr {$index + 1}]]
  if {[llength [dict get $domain_of $next]] && [dict get $domain_of $next] ne [dict get $domain_of $second]} {
    puts "synchronizer $first: [$next getName] moves to chain $other_chain across clocks"
  }
}
dict for {chain members} $chains {
  if {[dict exists $sync_first [[lindex $members end] getName]]} {
    error "chain $chain ends on synchronizer stage [[lindex $members end] getName]"
  }
}

# STITCH
set latches 0
set old_nets {}
set lines {}
dict for {chain members} $chains {
  set in_port [$block findBTerm "$scan_in_port\[$chain\]"]
  set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
  lassign [centre [lindex $members 0]] x y
  set buffer [add_cell $scan_buffer_master "scan_in_buf_$chain" $x $y]
  [$buffer findITerm A] connect [$in_port getNet]
  set previous_net [new_net "scan_in_$chain"]
  [$buffer findITerm Y] connect $previous_net
  set previous NULL
  set crossings 0
  foreach inst $members {
    # Between clocks the latch is open while the launching clock is low
    # (high after a falling-edge launch), so the capture side sees the old
    # bit. Falling-edge flops ahead of rising ones on one clock need none.
    if {$previous ne "NULL" && [lindex [dict get $domain_of $previous] 0] ne [lindex [dict get $domain_of $inst] 0]} {
      lassign [centre $inst] x y
      set master [expr {[lindex [dict get $domain_of $previous] 1] eq "rise" ? $lockup_master : $lockup_master_fall}]
      set latch [add_cell $master "scan_lockup_${chain}_$crossings" $x $y]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [new_net "scan_lockup_${chain}_${crossings}_q"]
      [$latch findITerm Q] connect $previous_net
      incr crossings
      incr latches
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net [$inst findITerm QN] "[$inst getName]_scan_q"]
    set previous $inst
  }

  # The scan output was tied low in the netlist, perhaps on a net shared
  # with the other scan outputs, so it gets a net of its own.
  lappend old_nets [[$out_port getNet] getName]
  $out_port disconnect
  set out_net [new_net "scan_out_$chain"]
  $out_port connect $out_net
  lassign [centre $previous] x y
  set buffer [add_cell $scan_buffer_master "scan_out_buf_$chain" $x $y]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net
  lappend lines [format "chain %2d  flops %5d  lockups %d  first %s  last %s" $chain [llength $members] \
    $crossings [[lindex $members 0] getName] [[lindex $members end] getName]]
}

# DEAD DRIVERS
# The scan outputs' old drivers (port buffers and the tie cell behind them)
# are left without loads and go, back to the first cell that has others.
set removed 0
while {[llength $old_nets]} {
  set old_nets [lassign $old_nets name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend old_nets [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
}

# SCAN ENABLE TREE
# Every scan flop and every load of scan_en (clock gates, behind whatever
# buffers placement put in) hangs on one tree of buffers clustered by
# location, no buffer driving more than scan_buffer_fanout pins.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set sinks {}
set old_buffers {}
set pending [list $enable_net 0]
while {[llength $pending]} {
  set pending [lassign $pending net inversions]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet] [expr {$inversions + [regexp {^(CK)?INV} $master]}]
    } elseif {$inversions % 2} {
      error "[$inst getName] takes scan_en inverted"
    } else {
      lappend sinks [list {*}[centre $inst] $iterm]
    }
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
dict for {domain members} $domains {
  foreach inst $members {
    lappend sinks [list {*}[centre $inst] [$inst findITerm SE]]
  }
}
set level 0
set buffers 0
set tree {}
while {[llength $sinks] > 1} {
  set clusters [bisect $sinks [even_sizes [llength $sinks] [expr {int(ceil(double([llength $sinks]) / $scan_buffer_fanout))}]]]
  set parents {}
  set index 0
  foreach cluster $clusters {
    set x [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 0}]] / double([llength $cluster])}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / double([llength $cluster])}]
    set master [expr {$level ? $scan_buffer_upper : $scan_buffer_master}]
    set buffer [add_cell $master "scan_en_buf_${level}_$index" $x $y]
    set net [new_net "scan_en_${level}_$index"]
    [$buffer findITerm Y] connect $net
    foreach item $cluster {
      set iterm [lindex $item 2]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    lappend tree $buffer
    lappend parents [list $x $y [$buffer findITerm A]]
    incr index
    incr buffers
  }
  set sinks $parents
  incr level
}
[lindex $sinks 0 2] connect $enable_net

# Repairs would otherwise rebuild the tree and the port buffers.
foreach buffer $tree {
  $buffer setDoNotTouch 1
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  [$block findInst "scan_in_buf_$chain"] setDoNotTouch 1
  [$block findInst "scan_out_buf_$chain"] setDoNotTouch 1
}

global_connect

write_report 07_scan_stitch.rpt [join [concat [list \
  "flops          $flop_count" \
  "domains        [join $domain_order {, }]" \
  "lockups        $latches" \
  "sync_first     [dict size $sync_first]" \
  "sync_pairs     [dict size $sync_second]" \
  "enable_levels  $level" \
  "enable_buffers $buffers" \
  "enable_removed [llength $old_buffers]" \
  "dead_drivers   $removed"] $lines] "\n"]

set file [open $flow_out/07_scan_chains.txt w]
dict for {chain members} $chains {
  puts $file "chain $chain [join [lmap inst $members {$inst getName}] { }]"
}
close $file

save_stage 07_scan_stitch
