source flow/settings.tcl
source flow/common.tcl
set_thread_count 4
open_stage 05_scan_swap

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
lassign $macro_halo halo_x halo_y

# MEMORIES BY ROW
set south {}
set north {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set memory [list [$inst getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  if {[lindex $memory 2] + [lindex $memory 4] < $core_ly + $core_uy} {
    lappend south $memory
  } else {
    lappend north $memory
  }
}
if {![llength $south] || ![llength $north]} {
  error "spare regions need a north and a south row of memories"
}
set memories [concat $south $north]
set west_x [expr {[tcl::mathfunc::min {*}[lmap memory $memories {lindex $memory 1}]] - $halo_x}]
set east_x [expr {[tcl::mathfunc::max {*}[lmap memory $memories {lindex $memory 3}]] + $halo_x}]
set south_y [expr {[tcl::mathfunc::max {*}[lmap memory $south {lindex $memory 4}]] + $halo_y}]
set north_y [expr {[tcl::mathfunc::min {*}[lmap memory $north {lindex $memory 2}]] - $halo_y}]

# REGIONS
# The west and east strips, the channel between the rows and the strip
# between the two ways of each bank. A spare serves only its own region, so
# a fix never runs a wire over a memory.
set regions [list \
  [list west $core_lx $core_ly $west_x $core_uy] \
  [list east $east_x $core_ly $core_ux $core_uy] \
  [list channel $west_x $south_y $east_x $north_y]]
foreach row [list $south $north] {
  set row_ly [expr {$row eq $south ? $core_ly : $north_y}]
  set row_uy [expr {$row eq $south ? $south_y : $core_uy}]
  set row [lsort -real -index 1 $row]
  for {set index 1} {$index < [llength $row]} {incr index} {
    lassign [lindex $row $index-1] left_name - - left_ux
    lassign [lindex $row $index] right_name right_lx
    set gap_lx [expr {$left_ux + $halo_x}]
    set gap_ux [expr {$right_lx - $halo_x}]
    if {$gap_ux - $gap_lx < $spare_min_region} {
      continue
    }
    if {![regexp $bank_pattern $left_name -> bank] || ![regexp $bank_pattern $right_name -> right_bank] \
        || $bank != $right_bank} {
      error "the strip between $left_name and $right_name is no bank's"
    }
    lappend regions [list bank$bank $gap_lx $row_ly $gap_ux $row_uy]
  }
}

# ISLAND GRID
# The fewest islands for which the farthest corner of each island's share
# of the region lies within spare_grid_reach of its centre.
proc island_grid {width height reach} {
  set best {}
  for {set columns 1} {$columns <= 32} {incr columns} {
    set left [expr {$reach - $width / (2.0 * $columns)}]
    if {$left <= 0} {
      continue
    }
    set rows [expr {max(1, int(ceil($height / (2.0 * $left) - 1e-9)))}]
    set worst [expr {$width / (2.0 * $columns) + $height / (2.0 * $rows)}]
    set candidate [list [expr {$columns * $rows}] $worst $columns $rows]
    if {$best eq "" || [lindex $candidate 0] < [lindex $best 0]
        || ([lindex $candidate 0] == [lindex $best 0] && $worst < [lindex $best 1])} {
      set best $candidate
    }
  }
  return [lrange $best 2 3]
}

# ISLAND LAYOUT
# The recipe is dealt out over a few rows, widest cell first into the
# shortest row, with a free site beside each cell for the metal-only fix's
# pin access. Ties share the inputs of the island, at most spare_tie_fanout
# pins each.
set site [[lindex [$block getRows] 0] getSite]
set site_w [$site getWidth]
set row_h [$site getHeight]
set cells {}
set input_count 0
foreach {kind count} $spare_recipe {
  set master [$db findMaster ${kind}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "spare kind $kind is not in the libraries"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list ${kind}_$index $master]
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      incr input_count [expr {$count}]
    }
  }
}
set tie_master [$db findMaster $spare_tie_master]
set ties [expr {int(ceil(double($input_count) / $spare_tie_fanout))}]
for {set index 0} {$index < $ties} {incr index} {
  lappend cells [list tie_$index $tie_master]
}
set cells [lsort -integer -decreasing -command {apply {{a b} {
  expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
}}} $cells]
set lanes [lrepeat $spare_island_rows {}]
set lane_w [lrepeat $spare_island_rows 0]
foreach cell $cells {
  set lane [lsearch -exact $lane_w [tcl::mathfunc::min {*}$lane_w]]
  lset lanes $lane [concat [lindex $lanes $lane] [list $cell]]
  lset lane_w $lane [expr {[lindex $lane_w $lane] + [[lindex $cell 1] getWidth] + $site_w}]
}
set island_w [tcl::mathfunc::max {*}$lane_w]
set island_h [expr {$spare_island_rows * $row_h}]

# FREE SITES
# Rows are cut around the memories, so an island needs a row segment under
# each of its lanes; taps and earlier islands are the only placed cells.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc lane_orients {x y} {
  global segments spare_island_rows row_h island_w obstacles
  set orients {}
  for {set lane 0} {$lane < $spare_island_rows} {incr lane} {
    set lane_y [expr {$y + $lane * $row_h}]
    if {![dict exists $segments $lane_y]} {
      return {}
    }
    set found {}
    foreach segment [dict get $segments $lane_y] {
      lassign $segment lx ux orient
      if {$lx <= $x && $x + $island_w <= $ux} {
        set found $orient
      }
    }
    if {$found eq ""} {
      return {}
    }
    lappend orients $found
  }
  set ux [expr {$x + $island_w}]
  set uy [expr {$y + $spare_island_rows * $row_h}]
  foreach box $obstacles {
    lassign $box bx by bux buy
    if {$bx < $ux && $x < $bux && $by < $uy && $y < $buy} {
      return {}
    }
  }
  return $orients
}

# Nearest free spot to a target, searched outward in rows and sites, with
# the island kept inside its region and clear of the core's edges, where the
# port buffers stand.
proc find_spot {target_x target_y box} {
  global site_w row_h island_w island_h dbu core spare_edge_keepout
  lassign $box lx ly ux uy
  set keep [expr {int($spare_edge_keepout * $dbu)}]
  set lx [expr {max(int($lx * $dbu), [$core xMin] + $keep)}]
  set ly [expr {max(int($ly * $dbu), [$core yMin] + $keep)}]
  set ux [expr {min(int($ux * $dbu), [$core xMax] - $keep)}]
  set uy [expr {min(int($uy * $dbu), [$core yMax] - $keep)}]
  set base_x [expr {[$core xMin] + round(($target_x * $dbu - $island_w / 2.0 - [$core xMin]) / $site_w) * $site_w}]
  set base_y [expr {[$core yMin] + round(($target_y * $dbu - $island_h / 2.0 - [$core yMin]) / $row_h) * $row_h}]
  set best {}
  for {set ring 0} {$ring <= 60} {incr ring} {
    for {set dy [expr {-$ring}]} {$dy <= $ring} {incr dy} {
      set rest [expr {$ring - abs($dy)}]
      foreach dx [lsort -unique [list [expr {-$rest}] $rest]] {
        # Rows are 0.27 um and sites 0.054 um, so a step in x is four sites.
        set x [expr {$base_x + $dx * 4 * $site_w}]
        set y [expr {$base_y + $dy * $row_h}]
        if {$x < $lx || $y < $ly || $x + $island_w > $ux || $y + $island_h > $uy} {
          continue
        }
        set orients [lane_orients $x $y]
        if {[llength $orients]} {
          return [list $x $y $orients]
        }
      }
    }
  }
  error "no free spot for an island near $target_x $target_y"
}

# ISLANDS
set report {}
set total 0
foreach region $regions {
  lassign $region name lx ly ux uy
  lassign [island_grid [expr {$ux - $lx}] [expr {$uy - $ly}] $spare_grid_reach] columns rows
  set island 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set target_x [expr {$lx + ($column + 0.5) * ($ux - $lx) / $columns}]
      set target_y [expr {$ly + ($row + 0.5) * ($uy - $ly) / $rows}]
      lassign [find_spot $target_x $target_y [list $lx $ly $ux $uy]] x y orients
      set prefix spare_${name}_$island
      set tie_nets {}
      for {set index 0} {$index < $ties} {incr index} {
        lappend tie_nets [odb::dbNet_create $block ${prefix}_tied_$index]
      }
      set pin_count 0
      set instances {}
      for {set lane 0} {$lane < $spare_island_rows} {incr lane} {
        set cell_x $x
        foreach cell [lindex $lanes $lane] {
          lassign $cell suffix master
          set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
          $inst setOrient [lindex $orients $lane]
          $inst setLocation $cell_x [expr {$y + $lane * $row_h}]
          $inst setPlacementStatus FIRM
          lappend instances $inst
          incr cell_x [expr {[$master getWidth] + $site_w}]
        }
      }
      foreach inst $instances {
        if {![regexp {_tie_(\d+)$} [$inst getName] -> index]} {
          continue
        }
        foreach mterm [[$inst getMaster] getMTerms] {
          if {[$mterm getIoType] eq "OUTPUT"} {
            [$inst findITerm [$mterm getName]] connect [lindex $tie_nets $index]
          }
        }
      }
      foreach inst $instances {
        if {[string match *_tie_* [$inst getName]]} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
          }
          $iterm connect [lindex $tie_nets [expr {$pin_count / $spare_tie_fanout}]]
          incr pin_count
        }
      }
      # A dont_touch flop stops the tree builder, which lets it go again
      # while it runs (09_cts).
      foreach inst $instances {
        $inst setDoNotTouch 1
      }
      foreach net $tie_nets {
        $net setDoNotTouch 1
      }
      set box [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      lappend obstacles [list $x $y [expr {$x + $island_w}] [expr {$y + $island_h}]]
      lappend report [format "%-10s %2d  at %8.3f %8.3f  target %8.3f %8.3f  cells %d" $name $island {*}$box \
        $target_x $target_y [llength $instances]]
      incr island
      incr total
    }
  }
  lappend report [format "%-10s region %8.3f %8.3f %8.3f %8.3f  islands %d x %d" $name $lx $ly $ux $uy $columns $rows]
}

global_connect
write_report 05_spare_cells.rpt [join [concat [list "islands $total" \
  [format "island %.3f x %.3f um, %d ties, %d tied pins" [expr {double($island_w) / $dbu}] \
    [expr {double($island_h) / $dbu}] $ties $input_count]] $report] "\n"]

save_stage 05_spare_cells
