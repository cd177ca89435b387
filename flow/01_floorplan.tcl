source flow/settings.tcl
source flow/common.tcl
set_thread_count 4

# LIBRARIES AND NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $netlist
link_design $top_module

# CELL AREA WITH SCAN FLOPS
# Each flop is counted at the area of the scan twin that stage 5 puts in.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(DFF[HL]Q[N]?x\d)_ASAP7_75t_(\w+)$} [$master getName] -> base vt]} {
    set twin [lindex [dict get $scan_twins $base] 0]_ASAP7_75t_$vt
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} {
      error "no scan twin $twin for [$inst getName]"
    }
    set area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
if {[llength $outline_frozen] == 2} {
  lassign $outline_frozen core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set core_height [snap_near [expr {sqrt($core_area / $core_aspect)}] $height_step]
  set core_width [snap_near [expr {$core_height * $core_aspect}] $width_step]
}
set macro_height [expr {double([[$db findMaster $macro_master] getHeight]) / $dbu}]
set channel [expr {$core_height - 2 * $macro_height}]
if {$channel < $min_channel} {
  error "core height $core_height leaves a channel of $channel um between the macro rows"
}
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# TRACKS
source $tracks_tcl

write_report 01_outline.rpt [join [list \
  "netlist           $netlist" \
  "registers         $flops" \
  [format "cell_area_um2     %.1f" $cell_area] \
  [format "macro_area_um2    %.1f" $macro_area] \
  [format "core_um           %.3f x %.3f" $core_width $core_height] \
  [format "die_um            %.3f x %.3f" $die_ux $die_uy] \
  [format "utilization_pct   %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] \
  [format "aspect            %.4f" [expr {$core_width / $core_height}]] \
  [format "channel_um        %.3f" $channel] \
  "frozen            [expr {[llength $outline_frozen] == 2 ? "yes" : "no"}]"] "\n"]

save_stage 01_floorplan
