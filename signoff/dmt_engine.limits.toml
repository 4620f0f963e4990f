kind = "block"
kit = "asap7"
cells = 76000

# IR SHARE AND LAYERS
# The 2% per rail is shared with the top, since the drops add
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_32x46 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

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

# OUTLINE AT 62% STARTING UTILIZATION
[[goal]]
figure = "die_area_um2"
max = 22797.0
