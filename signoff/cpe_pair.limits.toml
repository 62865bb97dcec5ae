# Two yuhina-cpe copies abutted north to south: limits from the specification
kind = "block"
kit = "asap7"
cells = 2800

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

# Static IR: 1.0% of the 3% per rail is the top grid's share
[limits]
ir_drop_pct = 1.0

# Signals on M1 to M7; the grid above on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"
