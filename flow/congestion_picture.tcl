source flow/settings.tcl

set def_file [from_env PICTURE_DEF $flow_out/10_groute.def]
set report   [from_env CONGESTION_RPT $flow_out/10_groute_congestion.rpt]
set png_file [file normalize [from_env PICTURE_PNG $flow_out/frc_congestion.png]]
set width    [from_env PICTURE_WIDTH 560]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

# OVERFLOW MARKERS
# The router writes its congestion report in the rule-check format, one
# marker per gcell edge over the adjusted capacity.
set category [odb::dbMarkerCategory_fromTR [$block getChip] "Global route overflow" $report]
puts "overflow markers: [$category getMarkerCount]"
gui::select_marker_category $category

# REGISTERS BY UNIT
# Banks are coloured by column (green, yellow, cyan from the west), the
# merge magenta and the ingress red, so that a unit spilling across the
# memories of another shows up in the wrong strip.
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
set banks_per_row [expr {max(1, $macros / 4)}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^u_bank\\?\[(\d+)} $name -> bank]} {
    gui::highlight_inst $name [expr {$bank % $banks_per_row}]
  } elseif {[string match u_merge.* $name]} {
    gui::highlight_inst $name 3
  } elseif {[regexp {^u_(direct|consolidated)} $name]} {
    gui::highlight_inst $name 4
  }
}

# PICTURE
# Run with -gui: without it the markers and highlights are not drawn.
set options [list -display_option {Misc/Instances/Names false}]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  lappend options -display_option [list Layers/$layer false]
}
set die [$block getDieArea]
set dbu [$block getDefUnits]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width $width {*}$options $png_file
exit
