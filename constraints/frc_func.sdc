# CLOCKS
create_clock -name core_clk -period 909 [get_ports core_clk]

# cfg_clk arrives on its own port and rises on every second rising edge of core_clk.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_ports cfg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory has only a typical view, so its delays and its setup and hold checks carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# MODE
# Functional mode: scan shift is off, and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# STREAMS
set core_mean [at_mean_arrival core_clk]
set stream_inputs [get_ports {direct_tvalid direct_tdata[*] consolidated_tvalid consolidated_tdata[*] result_tready}]
set stream_outputs [get_ports {direct_tready consolidated_tready result_tvalid result_tdata[*]}]
set_input_delay {*}$core_mean -max 360 $stream_inputs
set_input_delay {*}$core_mean -min 0 $stream_inputs
set_output_delay {*}$core_mean -max 410 $stream_outputs
set_output_delay {*}$core_mean -min 0 $stream_outputs

# REGISTER INTERFACE
set cfg_mean [at_mean_arrival cfg_clk]
set csr_inputs [get_ports {csr_awvalid csr_awaddr[*] csr_wvalid csr_wdata[*] csr_wstrb[*] csr_bready csr_arvalid csr_araddr[*] csr_rready}]
set csr_outputs [get_ports {csr_awready csr_wready csr_bvalid csr_bresp[*] csr_arready csr_rvalid csr_rdata[*] csr_rresp[*]}]
set_input_delay {*}$cfg_mean -max 900 $csr_inputs
set_input_delay {*}$cfg_mean -min 0 $csr_inputs
set_output_delay {*}$cfg_mean -max 900 $csr_outputs
set_output_delay {*}$cfg_mean -min 0 $csr_outputs

# SCAN PORTS
# In functional mode the chains still run from scan_in to scan_out through the flops' scan pins, whose
# checks stay active with scan_en low. They get the stream budgets, so they are timed and need no exception.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_mean -max 360 $scan_inputs
set_input_delay {*}$core_mean -min 0 $scan_inputs
set_output_delay {*}$core_mean -max 410 $scan_outputs
set_output_delay {*}$core_mean -min 0 $scan_outputs

# RESETS
set resets [get_ports {core_rst_n cfg_rst_n}]

# The resets are asynchronous and enter two-stage synchronizers, so they keep only a bound on their wires.
set_max_delay -ignore_clock_latency -from $resets 909

# The synchronizer's first stage may see any arrival, so hold is not checked on the raw reset.
set_false_path -hold -from $resets
