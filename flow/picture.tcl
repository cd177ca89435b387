source flow/settings.tcl

set def_file [from_env PICTURE_DEF $flow_out/08_repair.def]
set png_file [file normalize [from_env PICTURE_PNG $flow_out/frc_placed.png]]
set width    [from_env PICTURE_WIDTH 800]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# Cells are below a pixel at this width, so the placed picture shows their
# density as a heat map, with the macros, the pins and the M7 feed columns.
# The routed picture shows the wiring of M2 to M5 instead, under the
# straps and long wires of M6 and M7.
set options {}
if {[from_env PICTURE_ROUTED 0]} {
  foreach layer {M1 M6 M7} {
    lappend options -display_option [list Layers/$layer false]
  }
} else {
  lappend options -display_option [list "Heat Maps/Placement Density" true]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    lappend options -display_option [list Layers/$layer false]
  }
}
save_image -width $width {*}$options $png_file
