# mfib: the top level, holding four mfib_part partitions
kind = "block"
kit = "asap7"

# twice the estimate of 30,000 instances at the top
cells = 60000

# core clock, 1.35 GHz in func
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

# register ring, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.022]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# keys from the parser, ready back to it
[[timing.port]]
name = "key*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# results to the replication block
[[timing.port]]
name = "res*"
modes = ["func"]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register ring in and out, not its clock or reset
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# 3% a rail in all, 2% of it at the top
[limits]
ir_drop_pct = 2.0

# M1 to M7 for signals, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 0.5

# eight lookups a cycle with every pipe busy
[[goal]]
figure = "bench_lookups_per_cycle"
min = 8.0

# key accepted to result valid
[[goal]]
figure = "bench_latency_cycles"
max = 48

# one lost key slot a lane for each table write
[[goal]]
figure = "bench_bubbles_per_write"
max = 1.0
