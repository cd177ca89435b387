source flow/settings.tcl

set def_file [from_env PICTURE_DEF $flow_out/final.def]
set png_file [file normalize [from_env PICTURE_PNG $flow_out/frc_spares.png]]
set width    [from_env PICTURE_WIDTH 800]
set area     [from_env PICTURE_AREA {}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# SPARES
# Islands in one colour, over the placement with every wire hidden.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
    incr count
  }
}
if {!$count} {
  error "no spare_* cell in $def_file"
}

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
  lappend options -display_option [list Layers/$layer false]
}
if {[llength $area]} {
  lappend options -area $area
}
save_image -width $width {*}$options $png_file
