kind = "block"
kit = "asap7"
cells = 160000   # ceiling: twice the planned 80,000 placed instances

# CLOCKS
# The 1.2 GHz grade: core_clk 833 ps, cfg_clk at half of it, scan shift unchanged at 200 MHz.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

# PORTS
# The delays outside the block are the chip's wires and registers, so they keep their values in ps.
[[timing.port]]
name = ["direct_*", "consolidated_*", "result_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.41]

[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# POWER AND STACK
[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# 2 mW at 1.1 GHz, scaled with the clock.
[power]
macro_mw = { fakeram_256x128 = 2.2 }

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_records_per_1000_cycles"
min = 1000

[[goal]]
figure = "bench_max_match_latency_cycles"
max = 10

# OUTLINE
# The outline of the 1.1 GHz grade: core 295.056 x 196.56 um in a die of 299.376 x 200.88 um.
[[goal]]
figure = "die_area_um2"
max = 60139
