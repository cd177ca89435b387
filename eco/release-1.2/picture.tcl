source flow/settings.tcl
set eco_out  [from_env ECO_OUT build/eco/layout]
set png_file [file normalize [from_env PICTURE_PNG $eco_out/eco_cells.png]]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $eco_out/final.def

# The ECO's new cells, the cells that it reused and those that it left idle, each in a colour of its
# own, over the placement of the register block's corner, which holds all of them. Wires are hidden.
set file [open $eco_out/eco.rpt]
set groups {cells 0 reused 1 idle 2}
set section ""
set boxes {}
while {[gets $file line] >= 0} {
  if {$line eq ""} {
    set section ""
  } elseif {$section eq "" && [dict exists $groups $line]} {
    set section $line
  } elseif {$section ne ""} {
    set inst [[ord::get_db_block] findInst [lindex $line 0]]
    if {$inst eq "NULL"} {
      error "[lindex $line 0] from eco.rpt is not in the layout"
    }
    gui::highlight_inst [$inst getName] [dict get $groups $section]
    lappend boxes [$inst getBBox]
  }
}
close $file

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach box $boxes {
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {4.0 * $dbu}]
set area [list [expr {($x0 - $margin) / $dbu}] [expr {($y0 - $margin) / $dbu}] \
  [expr {($x1 + $margin) / $dbu}] [expr {($y1 + $margin) / $dbu}]]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -area $area -width 420 {*}$options $png_file
