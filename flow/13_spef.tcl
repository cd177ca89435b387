source flow/settings.tcl
set views_out [from_env VIEWS_OUT $flow_out/views]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $flow_out/final.def

# CUT RESISTANCE
# Extraction takes each cut's resistance from its layer, which the technology LEF leaves at zero.
# The values are the platform RC script's, given there in kohm.
set rc_file [open $rc_tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
    set layer [[ord::get_db_tech] findLayer $cut]
    if {$layer ne "NULL"} {
      $layer setResistance [expr {$kohm * 1000.0}]
    }
  }
}
close $rc_file

# EXTRACTION
# The kit has one set of rules, so this one file serves the slow and the fast corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $views_out/frc.spef
