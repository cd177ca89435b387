source flow/settings.tcl
source flow/common.tcl
set_thread_count 4
open_stage 04_power

# SWAP FLOPS TO SCAN TWINS
# ASAP7's scan flops have only QN. A twin of a flop with Q gets an inverter
# ahead of D, which keeps the function; the chain still shifts through QN.
# SE and SI stay open until the stitch after placement: tied to scan_en
# here, the 40,000-pin net drew buffers from the placer's own repair and
# cost placed slack.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set inverted 0
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(DFF\w*?)_ASAP7_75t_(\w+)$} $name -> base vt] || [string match spare_* [$inst getName]]} {
    continue
  }
  if {![dict exists $scan_twins $base]} {
    error "flop [$inst getName] of $name has no scan twin"
  }
  lassign [dict get $scan_twins $base] twin invert
  set twin_master [$db findMaster ${twin}_ASAP7_75t_$vt]
  if {$twin_master eq "NULL"} {
    error "scan twin ${twin}_ASAP7_75t_$vt is not in the libraries"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  # The twin has two more pins, so it replaces the flop under its name.
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin_master $inst_name]
  [$scan findITerm CLK] connect [dict get $nets CLK]
  if {$invert} {
    set d_net [odb::dbNet_create $block "${inst_name}_scan_d"]
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] "${inst_name}_scan_inv"]
    [$inverter findITerm A] connect [dict get $nets D]
    [$inverter findITerm Y] connect $d_net
    [$scan findITerm D] connect $d_net
    if {[dict exists $nets Q]} {
      [$scan findITerm QN] connect [dict get $nets Q]
    }
    incr inverted
  } else {
    [$scan findITerm D] connect [dict get $nets D]
    if {[dict exists $nets QN]} {
      [$scan findITerm QN] connect [dict get $nets QN]
    }
  }
  dict incr counts "$name -> [$twin_master getName]"
  incr swapped
}

# Supply pins of new cells
global_connect

set lines [list "swapped   $swapped" "inverted  $inverted"]
dict for {pair count} $counts {
  lappend lines [format "%-48s %d" $pair $count]
}
write_report 05_scan_swap.rpt [join $lines "\n"]

save_stage 05_scan_swap
