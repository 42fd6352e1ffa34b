# mfib_part: one partition of two lanes, placed four times in mfib
kind = "block"
kit = "asap7"

# twice the estimate of 71,000 instances
cells = 142000

# core clock, 1.35 GHz in func
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

# scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# 3% a rail in all, 1% of it inside the partition
[limits]
ir_drop_pct = 1.0

# M7 belongs to the top, M8 and M9 to its grid
[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 0.9
macro_mw.fakeram7_256x32 = 0.35
