source flow/settings.tcl
set eco_out  [from_env ECO_OUT build/eco/layout]
set png_file [file normalize [from_env PICTURE_PNG $eco_out/eco_spares.png]]
set area     [from_env PICTURE_AREA {0 0 75 70}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $eco_out/final.def
set block [ord::get_db_block]

# The used spares, the spares left in the strip and the changed nets, each in a colour of its own,
# over the placement. Other wires are hidden.
set used [dict create]
set file [open $eco_out/spares_used.txt]
while {[gets $file line] >= 0} {
  if {$line ne "" && [string index $line 0] ne "#"} {
    dict set used $line 1
  }
}
close $file
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $used $name]} {
    gui::highlight_inst $name 0
  } elseif {[string match spare_west_* $name]} {
    gui::highlight_inst $name 1
  }
}

set file [open $eco_out/eco.rpt]
set in_nets 0
while {[gets $file line] >= 0} {
  if {$line eq "nets"} {
    set in_nets 1
  } elseif {$in_nets && $line ne ""} {
    if {[$block findNet $line] eq "NULL"} {
      error "net $line from eco.rpt is not in the layout"
    }
    gui::highlight_net $line 2
  }
}
close $file

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -area $area -width 900 {*}$options $png_file
