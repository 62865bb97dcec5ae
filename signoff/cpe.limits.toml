# yuhina-cpe hard macro: limits from the specification
kind = "block"
kit = "asap7"
cells = 100000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# West streams: 400 ps outside the block
[[timing.port]]
name = "s_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# East streams: 500 ps to the mode-decision block
[[timing.port]]
name = "m_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Handoff: the abutting copy holds the other half of the period
[[timing.port]]
name = "north_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "south_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# AHB-Lite: 40% of the fabric period
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Static IR: 3% per rail, 2.0% inside the macro and 1.0% in the grid above it
[limits]
ir_drop_pct = 2.0

# Signals on M1 to M7; M8 and M9 carry the grid from the top
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Each SRAM macro draws 3 mW for IR
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0

# Sustained throughput and latency at two SATD lanes
[[goal]]
figure = "bench_pass_cycles"
max = 64

[[goal]]
figure = "bench_latency_cycles"
max = 84
