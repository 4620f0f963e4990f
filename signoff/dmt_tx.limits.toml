kind = "block"
kit = "asap7"
cells = 64000

# IR SHARE AND LAYERS
# The 2% per rail is shared with the engines, since the drops add
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# BIT STREAM FROM THE ENCODER
[[timing.port]]
name = ["bs_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# DAC LANES
[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [0.0, 0.260]

# CONFIGURATION RING
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# DRIVERS AND LOADS
# The DAC interface abuts, and every other port leaves the block
[[timing.port]]
name = ["dac_*"]
load_ff = 4.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_symbol_cycles"
max = 9.0

[[goal]]
figure = "bench_raw_gbps"
min = 225.0

# OUTLINE AT 62% STARTING UTILIZATION
[[goal]]
figure = "die_area_um2"
max = 229968.0
