# Desna-SCH top: eight tiles, 16 SRAMs and the top's own logic
kind = "block"
kit = "asap7"
cells = 36000                 # ceiling: twice the 18,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.6             # the top's share of 2.4% at full load, which is 3% at 1.25 times full load

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Fabric clock, functional and memory BIST
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# Scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Crossbar settings
[[timing.port]]
name = "xbar_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# AHB-Lite, from the control block
[[timing.port]]
name = "h*"
modes = ["func", "bist"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Arrivals, grants and the rest, on the fabric clock
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Scan shift, every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Throughput and latency of the sustained full-load run
[[goal]]
figure = "bench_match_interval_cycles"
max = 16

[[goal]]
figure = "bench_grant_latency_cycles"
max = 26

# Outline at the 52% starting utilization: the tiles at their own goal (8 x 11,500 um2), the
# 16 SRAMs (351 um2 each) and 9,000 um2 for the top's own cells with 14-bit keys, counted as
# placed area over 52%. The strip's length is set by the tile row and its channels of at
# most 12 um.
[[goal]]
figure = "die_area_um2"
max = 205500
