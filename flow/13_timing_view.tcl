source flow/settings.tcl
source flow/common.tcl
set views_out [from_env VIEWS_OUT $flow_out/views]
set view_lib  [from_env VIEWS_LIB $views_out/lib]
set mode      $::env(VIEW_MODE)
set corner    $::env(VIEW_CORNER)
set sdc       $::env(VIEW_SDC)
set output    $::env(VIEW_FILE)

# LAYOUT
# The SDC is written in OpenROAD, which can't read the router's database, so it reads the final DEF
# as the extraction does. The models keep the router's database.
if {[file extension $output] eq ".sdc"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $flow_out/final.def
} else {
  read_db $flow_out/12_finish.odb
}

# LIBRARIES
# One corner a session, as with both loaded the fast model would get the slow clock-to-output.
# The sequential libraries are the run-time copies with the clock gates' conditions removed.
set libs [dict get {SS slow_libs FF fast_libs} $corner]
foreach lib [concat [set $libs] $macro_libs] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set lib $view_lib/[file tail $lib]
  }
  read_liberty $lib
}

read_spef $views_out/frc.spef

# CONSTRAINTS
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The SDC's loads came after the first reading, so the parasitics are read again.
read_spef $views_out/frc.spef

if {[file extension $output] eq ".sdc"} {
  write_sdc -no_timestamp -digits 6 $output
} else {
  write_timing_model -library_name frc_${mode}_${corner} -cell_name frc $output
}
report_worst_slack -max
report_worst_slack -min
