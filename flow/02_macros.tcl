source flow/settings.tcl
source flow/common.tcl
set_thread_count 4
open_stage 01_floorplan

# FIND MACROS BY MASTER, BANK AND WAY
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] ne $macro_master} {
    error "unexpected block [$inst getName] of [$master getName]"
  }
  if {![regexp $bank_pattern [$inst getName] -> bank] || ![regexp $way_pattern [$inst getName] -> way]} {
    error "no bank or way in the name [$inst getName]"
  }
  if {[dict exists $macros $bank $way]} {
    error "bank $bank way $way twice: [$inst getName]"
  }
  dict set macros $bank $way $inst
  set macro_w [expr {double([$master getWidth]) / $dbu}]
  set macro_h [expr {double([$master getHeight]) / $dbu}]
}
# The first half of the banks fills the north row and the second half the
# south row, so banks b and b + banks/2 share a column (BANKS may be 6 to 8).
set banks [lsort -integer [dict keys $macros]]
set banks_per_row [expr {[llength $banks] / 2}]
if {[llength $banks] % 2 || [lindex $banks 0] != 0 || [lindex $banks end] != [llength $banks] - 1} {
  error "banks $banks are not 0 to an odd number"
}
foreach bank $banks {
  if {[dict size [dict get $macros $bank]] != 2} {
    error "bank $bank has ways [dict keys [dict get $macros $bank]]"
  }
}

# COLUMNS
# Each bank is way 0 (mirrored, pins east), the logic strip, way 1 (pins
# west). Neighbouring banks stand back to back, and the ingress and merge
# strips share what is left on the west and east.
set site_w [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set strip [snap_near $macro_strip $site_w]
set bank_w [expr {2 * $macro_w + $strip}]
set side [snap_down [expr {($core_ux - $core_lx - $banks_per_row * $bank_w) / 2}] $site_w]
if {$side < $min_side_strip} {
  error "west and east strips of $side um are too narrow"
}
set placed {}
foreach bank $banks {
  set column [expr {$bank % $banks_per_row}]
  set north [expr {$bank < $banks_per_row}]
  set y [expr {$north ? $core_uy - $macro_h : $core_ly}]
  set x0 [expr {$core_lx + $side + $column * $bank_w}]
  foreach way {0 1} {
    set inst [dict get $macros $bank $way]
    set x [expr {$x0 + $way * ($macro_w + $strip)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation [lindex $way_orient $way] -exact
    $inst setPlacementStatus FIRM
    lappend placed [format "bank %d way %d %-4s %-3s x %9.3f y %9.3f  %s" $bank $way \
      [expr {$north ? "N" : "S"}] [lindex $way_orient $way] $x $y [$inst getName]]
  }
}
write_report 02_macros.rpt [join [concat [list \
  [format "macro_um      %.3f x %.3f" $macro_w $macro_h] \
  [format "bank_strip   %.3f" $strip] \
  [format "bank_width   %.3f" $bank_w] \
  [format "side_strips  %.3f" $side] \
  [format "channel      %.3f" [expr {$core_uy - $core_ly - 2 * $macro_h}]]] $placed] "\n"]

# TAPS
# Rows are cut around the macros with a keep-out, and the tap cells follow.
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

save_stage 02_macros
