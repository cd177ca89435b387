source flow/settings.tcl
source flow/common.tcl
set_thread_count 4
open_stage 03_pins

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_lx [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset] -starts_with POWER
}

# M7 straps run through the feed points: VDD at x = 20 + 40i and VSS at
# x = 40 + 40i from the die origin, a group of straps centred on each.
# pdngen takes the offset of a strap to its centre line.
set m7_width [dict get $m7_strap width]
set m7_pitch [dict get $m7_strap pitch]
set m7_count [dict get $m7_strap count]
for {set index 0} {$index < $m7_count} {incr index} {
  set centre [expr {$feed_vdd_x + ($index - ($m7_count - 1) / 2.0) * $m7_pitch}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $feed_pitch \
    -spacing [expr {$feed_vss_x - $feed_vdd_x - $m7_width}] \
    -offset [expr {$centre - $core_lx}] -starts_with POWER
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The V6 arrays keep 45 nm between cuts, which the DRC deck wants and
# pdngen's default of 34 nm breaks.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $v6_cut_pitch $v6_cut_pitch]

# MACRO GRID
# The core grid's M5 straps cross each macro and drop onto its M4 pins.
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE \
  -halo [list {*}$macro_halo {*}$macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# FEED COLUMNS
set columns {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend columns [format "%s %.3f %.3f" $net [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {double([$box getDX]) / $dbu}]]
      }
    }
  }
}
write_report 04_power.rpt [join [lsort -real -index 1 $columns] "\n"]

save_stage 04_power
