# SCAN REORDER BY CLOCK LEAF
# After the tree, neighbours in a chain that hang on different leaves see the
# skew between them on a link with no logic, and most of them need a hold
# buffer. Within each stretch of one clock between lockup latches, the flops
# are regrouped so that those of one leaf follow each other. Chains keep their
# members, so their lengths do not change, and a synchronizer's second stage
# stays behind its first.
#
# The groups follow the clock tree depth first, each branch's children in the
# order in which the chain first met them. A link between two groups then
# mostly joins sibling leaves, whose clock paths part only at their common
# driver, so the early and late derates act on one buffer and its wire instead
# of on most of the tree.

proc chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The next element of a chain behind a net: a scan flop's SI, a lockup
# latch's D or the scan output buffer, through buffers and inverters that
# repairs put in, which may also drive the flop's functional loads.
proc chain_next {net chain} {
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [regexp {^SDF} $master]} {
        lappend found $iterm
      } elseif {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
        lappend found $iterm
      } elseif {[$inst getName] eq "scan_out_buf_$chain"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "chain $chain: [llength $found] successors behind [$net getName]"
  }
  return [lindex $found 0]
}

# Moves a pin to another net; the scan ports' buffers are dont_touch.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# Drivers from the clock port down to the one that drives the net.
proc tree_path {net} {
  set path {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [lreverse $path]
    }
    set driver [chain_driver $net]
    if {$driver eq "NULL"} {
      return [lreverse $path]
    }
    lappend path $driver
    set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $pin] getNet]
    if {$net eq "NULL"} {
      return [lreverse $path]
    }
  }
  error "clock path of [[lindex $path 0] getName] is over 64 cells deep"
}

proc compare_keys {a b} {
  foreach x $a y $b {
    if {$x eq ""} { return -1 }
    if {$y eq ""} { return 1 }
    if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
  }
  return 0
}

proc chain_output {inst} {
  set pin [expr {[regexp {^SDF} [[$inst getMaster] getName]] ? "QN" : "Q"}]
  return [[$inst findITerm $pin] getNet]
}

proc reorder_scan_chains {chains sync_pattern chain_file} {
  set block [ord::get_db_block]
  set moved 0
  set file [open $chain_file w]
  for {set chain 0} {$chain < $chains} {incr chain} {
    # TRACE
    set net [[[$block findInst scan_in_buf_$chain] findITerm Y] getNet]
    set elements {}
    while 1 {
      set iterm [chain_next $net $chain]
      set inst [$iterm getInst]
      if {[$inst getName] eq "scan_out_buf_$chain"} {
        set sink $iterm
        break
      }
      lappend elements [list $inst $iterm]
      set net [chain_output $inst]
    }

    # STRETCHES BETWEEN LOCKUP LATCHES
    set stretches {}
    set stretch {}
    foreach element $elements {
      if {[string match scan_lockup_* [[lindex $element 0] getName]]} {
        lappend stretches $stretch [list $element]
        set stretch {}
      } else {
        lappend stretch $element
      }
    }
    lappend stretches $stretch

    set order {}
    foreach stretch $stretches {
      if {[llength $stretch] < 3 || [string match scan_lockup_* [[lindex $stretch 0 0] getName]]} {
        lappend order {*}$stretch
        continue
      }
      # Synchronizer flops next to each other move as one item.
      set items {}
      set previous_sync 0
      foreach element $stretch {
        set sync [regexp -nocase $sync_pattern [[lindex $element 0] getName]]
        if {$sync && $previous_sync} {
          lset items end [concat [lindex $items end] [list $element]]
        } else {
          lappend items [list $element]
        }
        set previous_sync $sync
      }
      set groups {}
      set paths {}
      foreach item $items {
        set net [[[lindex $item 0 0] findITerm CLK] getNet]
        set leaf [$net getName]
        if {![dict exists $paths $leaf]} {
          dict set paths $leaf [tree_path $net]
        }
        dict lappend groups $leaf $item
      }

      # Depth-first order of the tree, children by first meeting
      set first_met {}
      set index 0
      dict for {leaf path} $paths {
        foreach node $path {
          if {![dict exists $first_met $node]} {
            dict set first_met $node $index
          }
        }
        incr index
      }
      set keyed {}
      dict for {leaf path} $paths {
        lappend keyed [list [lmap node $path {dict get $first_met $node}] $leaf]
      }
      set reordered {}
      foreach pair [lsort -command compare_keys -index 0 $keyed] {
        foreach item [dict get $groups [lindex $pair 1]] {
          lappend reordered {*}$item
        }
      }
      if {[lmap element $reordered {[lindex $element 0] getName}] ne [lmap element $stretch {[lindex $element 0] getName}]} {
        incr moved
      }

      # STITCH AGAIN
      # The stretch's first scan input keeps its net; every other scan input
      # and the pin behind the stretch take the output of the new predecessor.
      set source [[lindex $stretch 0 1] getNet]
      set after [expr {[llength $order] + [llength $stretch]}]
      foreach element $reordered {
        move_pin [lindex $element 1] $source
        set source [chain_output [lindex $element 0]]
      }
      lappend order {*}$reordered
      set next_pin [expr {$after < [llength $elements] ? [lindex $elements $after 1] : $sink}]
      move_pin $next_pin $source
    }
    set names {}
    foreach element $order {
      set name [[lindex $element 0] getName]
      if {![string match scan_lockup_* $name]} {
        lappend names $name
      }
    }
    puts $file "chain $chain [join $names { }]"
  }
  close $file

  # Buffers and inverters that only carried a chain link are left without loads.
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]
          || [string match spare_* [$inst getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && ![llength [$out getBTerms]])} {
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} {
          odb::dbNet_destroy $out
        }
        incr removed
        set again 1
      }
    }
  }
  return [list $moved $removed]
}
