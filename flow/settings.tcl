proc from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# INPUTS
set top_module  frc
set flow_out    [from_env FLOW_OUT build/flow]
set netlist     [from_env NETLIST build/synth/frc.v]
set sdc_func    [from_env SDC_FUNC constraints/frc_func.sdc]
set threads     [from_env TOOL_THREADS 8]

# PLATFORM
# The seven-layer set-up (technology LEF, tracks, RC values, router
# settings) is generated into build/platform; cells and macros are the kit's.
set kit_dir       $::env(FLOW_HOME)/platforms/asap7
set platform_dir  [from_env PLATFORM_DIR build/platform]
set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set tracks_tcl    $platform_dir/openRoad/make_tracks.tcl
set rc_tcl        $platform_dir/setRC.tcl
set groute_tcl    $platform_dir/fastroute.tcl
foreach file [list $tech_lef $tracks_tcl $rc_tcl $groute_tcl] {
  if {![file exists $file]} {
    error "$file is missing: the seven-layer platform is not built"
  }
}
# LVT is the base and SLVT the fast flavour, as in synthesis; repairs may
# choose no other threshold.
set vt_tags       {L SL}
set vt_names      {LVT SLVT}
set cell_lefs     {}
set slow_libs     {}
set fast_libs     {}
foreach tag $vt_tags name $vt_names {
  lappend cell_lefs $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${name}_SS_nldm_2*.lib.gz]
    lappend fast_libs {*}[glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${name}_FF_nldm_2*.lib.gz]
  }
  lappend slow_libs $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${name}_SS_nldm_220123.lib
  lappend fast_libs $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${name}_FF_nldm_220123.lib
}
set macro_master  fakeram_256x128
set macro_lefs    [list $kit_dir/lef/$macro_master.lef]
set macro_libs    [list $kit_dir/lib/NLDM/$macro_master.lib]
set site_name     asap7sc7p5t
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* ICG*}

# STAGE 1: FLOORPLAN
# Core area = (cells with scan flops + macros) / target, width = aspect * height.
set target_utilization  0.58
set core_aspect         1.5
set core_margin         2.16
# Height on 2.16 um: rows (0.27) and M4 tracks (0.048) meet there, so macros
# flush with both core edges keep their M4 pins on track.
set height_step         2.16
set width_step          0.432
set min_channel         20.0
# Frozen with the RTL: the core that 58% at 1.5:1 gave for the netlist of 0d49e58.
set outline_frozen      {295.056 196.560}

# STAGE 2: MACROS AND TAPS
set bank_pattern        {bank\D*?(\d+)}
set way_pattern         {way\D*?(\d)}
set macro_strip         50.0
set min_side_strip      20.0
set way_orient          {MY R0}
# 4 um beside each memory leaves the M2 and M4 tracks in front of its pin
# edge to the pin wires, which otherwise climb to M6 over the memory's edge.
set macro_halo          {4.0 1.0}
set channel_density     20
set tap_master          TAPCELL_ASAP7_75t_L
set tap_distance        25

# STAGE 3: PINS
set pin_layers_hor      {M4 M6}
set pin_layers_ver      {M5}
set pin_corner_keepout  3.0
# Release 1.2's pins, which every later release keeps (make lef-pins).
set pin_table           flow/pins_release12.txt

# STAGE 4: POWER GRID
set rail_width          0.018
# M5 straps at half the kit's pitch: most of the drop between feed points
# is in the rails and their via stacks, not in M6 and M7.
set m5_strap            {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set m6_strap            {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# M7 takes no wider wire than 0.544 um (its width table), so each feed
# column is a group of three straps with the feed point on the middle one.
set m7_strap            {width 0.544 pitch 0.768 count 3}
set feed_pitch          40.0
set feed_vdd_x          20.0
set feed_vss_x          40.0
set v6_cut_pitch        0.078
set strap_share_limit   0.30

# STAGE 5: SCAN SWAP
set scan_twins {
  DFFHQNx1 {SDFHx1 0}  DFFHQNx2 {SDFHx2 0}  DFFHQNx3 {SDFHx3 0}  DFFHQx4 {SDFHx4 1}
  DFFLQNx1 {SDFLx1 0}  DFFLQNx2 {SDFLx2 0}  DFFLQNx3 {SDFLx3 0}  DFFLQx4 {SDFLx4 1}
}

# STAGE 5B: SPARE CELLS
# One island serves a fix of a few gates and a flop; release 1.2's change,
# the largest so far, takes about three islands' NOR2 and AO21 (doc/plan.rst,
# Spare cells). The grid aims at 32 um so that the island's own width and the
# search for free sites stay inside the 40 um reach.
set spare_recipe {
  INVx2 2  BUFx4 1  NAND2x1 2  NOR2x1 4  AND4x1 1  AND5x1 1  OR4x1 1
  AO21x1 4  OA21x2 1  AO22x1 1  XOR2x1 1  SDFHx1 1
}
set spare_tie_master    TIELOx1_ASAP7_75t_L
set spare_tie_fanout    16
set spare_island_rows   3
set spare_grid_reach    32.0
set spare_reach         40.0
set spare_area_share    0.03
set spare_edge_keepout  5.0
set spare_min_region    5.0

# STAGE 6: GLOBAL PLACEMENT
set min_routing_layer   M2
set max_routing_layer   M7
# A bank's cells take about 2,380 um2 at placement, which its 42 x 84 um
# strip holds at 0.68, so at 0.70 the channel stays free for the feed
# broadcast and the results.
set place_density       0.70
set place_threads       $threads
# Start places: a group's cells start spread over its area (a bank's strip,
# where "bank" takes the bank's number from the name, or the west or east
# strip). An unnamed cell joins the group nearest to it in steps over nets
# of up to seed_max_fanout pins, within seed_depth steps, and starts among
# its neighbours where two groups are as near or none is.
set seed_groups {
  {^u_bank\[(\d+)\]\.}                                        bank
  {^u_merge\.}                                                 east
  {^u_(csr|direct|consolidated|floor|cfg_sync|core_sync)\.}    west
  {^core_rst_delay\[}                                         west
}
set seed_max_fanout     64
set seed_depth          12

# STAGE 7: SCAN STITCH
set scan_chains         16
set scan_enable_port    scan_en
set scan_in_port        scan_in
set scan_out_port       scan_out
set lockup_master       DLLx1_ASAP7_75t_L
set lockup_master_fall  DHLx1_ASAP7_75t_L
set scan_buffer_master  BUFx4_ASAP7_75t_L
# Upper levels of the scan_en tree drive long wires to 24 buffers each.
set scan_buffer_upper   BUFx12f_ASAP7_75t_L
set scan_buffer_fanout  24
# Synchronizer flops are found by this in their instance name; the first
# stage is the one whose D comes from outside the synchronizer.
set sync_pattern        {sync}

# STAGE 8: REPAIR
set repair_threads      $threads
set setup_margin        0
# Spare slack after the first repair goes back to smaller and slower cells.
set recover_percent     100

# STAGE 9: CLOCK TREES
# Trunks (clock nets that reach no register or macro pin) go on M5 to M7
# with double width and spacing; leaves route with the signals.
set cts_threads         $threads
set trunk_layers        M5-M7
set trunk_ndr           {width *2 spacing *2}
set macro_clock_pin     clk
# A memory's clock gate drives its 25 fF clock pin, and adds about this much
# (ps, SS) to the arrival of the net that feeds it, and the wire to it this
# much a micron. It is fed from a net with a pin within the reach (um).
set macro_gate_master   ICGx4_ASAP7_75t_L
set macro_driver_delay  40
set macro_wire_delay    0.3
set macro_driver_reach  80
# The least drive (the x number of the master) of a tree cell whose net
# takes a memory's gate.
set macro_driver_min_drive 6
set clock_max_skew      40
set clock_max_slew      50
set hold_margin         3
# Scan links between neighbouring flops meet hold only narrowly, so hold
# repair may add buffers at up to this share of the instances.
set hold_buffer_percent 40
# The kit's delay cells, which the dont_use list bars everywhere else, are
# free for the hold repairs alone: one gives the delay of a chain of buffers.
set hold_cells          {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set clock_delay_master  BUFx4_ASAP7_75t_L
set clock_delay_max     24

# STAGE 10: GLOBAL ROUTE
set groute_threads      $threads

# STAGE 11: DETAILED ROUTE
set droute_threads      $threads
set droute_time_limit   5400

# STAGE 12: ROUTED REPAIR AND FILL
set eco_rounds          3
# Sign-off must show +20 ps of setup at SS, and the few ends below that on
# extracted wires are mended here rather than by margin in every stage.
set eco_setup_margin    25
# Sign-off read hold 1.5 ps below the router's extracted figure, and the
# repair ends 2 to 3 ps past its margin, so 5 meets the goal of +5 ps.
set eco_hold_margin     5
# The memories have typical timing views only, and after the routed repair
# sign-off's extraction read hold into one memory data pin 7.4 ps below the
# router's (runs/ r21). Memory inputs under this hold margin on the router's
# extraction get a delay cell.
set memory_hold_margin  12
set memory_hold_cell    HB1xp67_ASAP7_75t_L
set filler_masters      {}
foreach tag $vt_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_masters ${cell}_ASAP7_75t_$tag
  }
}
