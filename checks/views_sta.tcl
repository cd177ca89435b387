# SESSION
# views_check.py writes the settings file that this script sources: libs, netlist, top, sdc, spef,
# references and out.
source $::env(VIEWS_SESSION)

set out_file [open $out w]
proc emit {args} {
  puts $::out_file [join $args \t]
  flush $::out_file
}

# DESIGN
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $top
read_sdc $sdc

# The SDC's loads are set by now, so the parasitics see them.
if {$spef ne ""} {
  read_spef $spef
}

# SLACKS
# Properties come in the command units, set to ps here, and the timer's own calls give seconds.
set_cmd_units -time ps
proc number {value} {
  if {$value eq "" || $value eq "INF" || abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}
proc ps {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.3f [expr {$value * 1e12}]]
}

emit worst max [ps [sta::worst_slack_cmd max]]
emit worst min [ps [sta::worst_slack_cmd min]]

# Each port's worst slack, late and early, or 'none' where no check reaches it.
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  emit port [get_full_name $port] $direction [number [get_property $port slack_max]] \
    [number [get_property $port slack_min]]
}

# CLOCK ARRIVALS
# The rising clock's arrival at each reference register of the port budgets, early and late.
foreach reference $references {
  set vertex [lindex [[get_pins $reference] vertices] 0]
  foreach side {min max} {
    set iterator [$vertex path_iterator rise $side]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
        emit arrival $reference $clock $side [ps [$path arrival]]
      }
    }
    $iterator finish
  }
}

emit end
close $out_file
