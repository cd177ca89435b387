# Run from the repository root by `make synth`; paths and file lists come from the environment.
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
# The first library sets the units (ps, fF), so the LVT base goes first and the macro last.
set_thread_count $env(SYNTH_THREADS)
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}

# CELLS
# Every flop must have a scan twin for the swap after the floorplan: SDFH/SDFL replace DFFHQN/DFFLQN only.
# Q-output and set/reset flops have none. Scan flops, lockup latches and clock gates are added later or
# instantiated in the RTL, never inferred.
set_dont_use {*DFFHQx4_* *DFFLQx4_* *DFFASRHQN* *SDFH* *SDFL* *DHLx* *DLLx* *ICGx* *x1p*_ASAP7_* *xp*_ASAP7_*}

# SOURCES
read_rtl -top $top {*}$env(SYNTH_SOURCES)

# REGISTERS
set_reset_inputs $env(SYNTH_RESETS)

# Registers pair by name with the RTL for the sign-off's register check, and none are merged or dropped
# for being constant or equal. Each stores the value of its source, never the complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Sign-off counts port budgets from the registers' mean clock arrival, while synthesis would charge
# them the estimated tree (inputs gain it, outputs lose it). A given latency of 1 ps ends that
# estimate at the root; the trees behind clock gates are still counted.
foreach clock [all_clocks] {
    set_clock_latency 1 $clock
}

# Clock gates are instantiated in the RTL; one whose enable is constant would otherwise go.
set gates [get_cells -hierarchical -filter "ref_name =~ ICGx*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# BUILD
synthesize -stages $out/stages

# RESULTS
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 10 -format end > $out/endpoints.rpt
report_checks -path_count 10 > $out/paths.rpt
report_check_types > $out/electrical.rpt

# CELL SUMMARY
set count [dict create total 0 flops 0 latches 0 gates 0 buffers 0 inverters 0 macros 0 ties 0 logic 0 slvt 0]
set area [dict create total 0.0 macros 0.0]
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    set lib_cell [get_property $cell liberty_cell]
    set cell_area [get_property $lib_cell area]
    dict incr count total
    dict set area total [expr {[dict get $area total] + $cell_area}]
    if {[string match *_SL $ref]} {
        dict incr count slvt
    }
    if {[get_property $cell is_macro]} {
        dict incr count macros
        dict set area macros [expr {[dict get $area macros] + $cell_area}]
    } elseif {[regexp {^(DFF|SDF)} $ref]} {
        dict incr count flops
    } elseif {[regexp {^(DHL|DLL)} $ref]} {
        dict incr count latches
    } elseif {[regexp {^ICG} $ref]} {
        dict incr count gates
    } elseif {[regexp {^TIE} $ref]} {
        dict incr count ties
    } elseif {[get_property $lib_cell is_buffer]} {
        dict incr count buffers
    } elseif {[get_property $lib_cell is_inverter]} {
        dict incr count inverters
    } else {
        dict incr count logic
    }
}
set summary [open $out/summary.txt w]
dict for {kind number} $count {
    puts $summary [format "%-10s %8d" $kind $number]
}
puts $summary [format "%-10s %8.1f%%" slvt_share [expr {100.0 * [dict get $count slvt] / max(1, [dict get $count total] - [dict get $count macros])}]]
puts $summary [format "%-10s %10.2f um2" cell_area [expr {[dict get $area total] - [dict get $area macros]}]]
puts $summary [format "%-10s %10.2f um2" macro_area [dict get $area macros]]
puts $summary [format "%-10s %10.2f ps" worst_slack [worst_slack -max]]
puts $summary [format "%-10s %10.2f ps" total_neg [total_negative_slack -max]]
close $summary

# SCAN TWINS
# The layout swaps DFFHQNx1-3 for SDFHx1-3 and DFFLQNx1-3 for SDFLx1-3; any other flop or latch stops the run.
set strays {}
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {[regexp {^(DFF|SDF|DHL|DLL)} $ref] && ![regexp {^DFF[HL]QNx[123]_ASAP7_75t_} $ref]} {
        lappend strays "[get_full_name $cell] ($ref)"
    }
}
if {[llength $strays]} {
    puts stderr "Error: [llength $strays] flops or latches have no scan twin: [lrange $strays 0 9]"
    exit 1
}
