source flow/settings.tcl
source flow/common.tcl
set_thread_count 4

# DESIGN
set database $::env(CLOCK_DB)
if {![file exists $database]} {
  error "$database is missing"
}
if {[file extension $database] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
read_libraries

# CONSTRAINTS
# The SDC takes its port budgets from the mean arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# PARASITICS
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne "" && [file exists $spef]} {
  read_spef $spef
  set parasitics "spef $spef"
} else {
  source $rc_tcl
  routing_layers
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# PORT REGISTERS
# Registers that a functional port reaches, or that reach one, without another register between.
set skipped_ports [list core_clk cfg_clk core_rst_n cfg_rst_n $scan_enable_port "${scan_in_port}*" "${scan_out_port}*"]
proc functional {port} {
  set name [get_name $port]
  foreach pattern $::skipped_ports {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

set port_side {}
foreach port [all_inputs] {
  if {![functional $port]} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    dict set port_side [get_full_name [get_cells -of_objects $pin]] in
  }
}
foreach port [all_outputs] {
  if {![functional $port]} continue
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $port_side $cell] && [dict get $port_side $cell] ne "out"} {
      dict set port_side $cell both
    } else {
      dict set port_side $cell out
    }
  }
}

# TABLE
set table [open $::env(CLOCK_TABLE) w]
puts $table "# clock arrival at the slow corner, $parasitics, in ps"
puts $table "# clock kind port early late pin"
set count 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match $macro_master $master]} {
    set kind macro
  } elseif {[regexp {^D[HL]L} $master]} {
    set kind latch
  } else {
    set kind flop
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set clock [expr {[llength $clocks] ? [join $clocks ,] : "none"}]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    set early -
    set late -
  }
  set name [get_full_name $cell]
  set side [expr {[dict exists $port_side $name] ? [dict get $port_side $name] : "-"}]
  puts $table [format "%s %s %s %s %s %s" $clock $kind $side $early $late [get_full_name $pin]]
  incr count
}
puts $table "# end $count pins"
close $table
puts "clock table: $count pins in $::env(CLOCK_TABLE)"
