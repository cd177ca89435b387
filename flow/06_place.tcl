source flow/settings.tcl
source flow/common.tcl
set_thread_count $place_threads
open_stage 05_spare_cells 1

routing_layers

# PORT BUFFERS
# Every switching port meets a buffer, not a register or gate. Clock ports are
# left to the tree builder.
buffer_ports -inputs -outputs

# PORT NETS
# The repairs rebuild cones of logic, and on the gated netlist they took two
# input buffers into the cones they fed, which left the ports on gates. The
# nets between the signal ports and their buffers are kept as they are; scan
# ports are stitched later and clocks are left to the tree builder.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [regexp {^(core_clk|cfg_clk|scan_in|scan_out|scan_en)} [$bterm getName]]} {
    continue
  }
  $net setDoNotTouch 1
}

# CHANNEL DENSITY
# Where the channel between the rows passes over memories it is the only
# stretch with M2 and M4 for the broadcast and the results going east, so
# global placement caps the cells there. The caps are taken off again
# because the taps under them would fail the placement check.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set caps {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMax] == [$core yMax]} {
    set channel [list [expr {double([$box xMin]) / $dbu}] [expr {double([$core yMin] + [$box getDY]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    lappend caps [create_blockage -region $channel -max_density $channel_density]
  }
}

# START PLACES
# From the quadratic start every bank and the merge lie within 70 um of the
# middle of the core, and spreading then decides which strip takes a bank's
# cells. Global placement starts instead with each bank's cells over its own
# strip, the merge over the east strip and the ingress units and register
# block over the west strip (flow/seed_places.py).
source $flow_out/06_seeds.tcl

# FIRST PASS IN THE AREAS
# Each group is held to its area while the cells find their order inside it,
# and the areas are then taken off for the second pass.
set groups {}
dict for {area box} $seed_areas {
  set region [odb::dbRegion_create $block seed_$area]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region seed_$area]
  foreach name $seed_members($area) {
    $group addInst [$block findInst $name]
  }
  lappend groups $group $region
}
global_placement -skip_initial_place -timing_driven -density $place_density
foreach {group region} $groups {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# GLOBAL PLACEMENT
global_placement -skip_initial_place -timing_driven -routability_driven -density $place_density
foreach cap $caps {
  odb::dbBlockage_destroy $cap
}

estimate_parasitics -placement
report_wns > $flow_out/06_place_timing.rpt
report_tns >> $flow_out/06_place_timing.rpt
report_design_area >> $flow_out/06_place_timing.rpt

save_stage 06_place
