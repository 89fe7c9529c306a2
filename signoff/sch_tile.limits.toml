# Scheduling tile, placed eight times in the top
kind = "block"
kit = "asap7"
cells = 54000                 # ceiling: twice the 27,000-cell estimate

[limits]
ir_drop_pct = 0.8             # the tile's share of 2.4% at full load, which is 3% at 1.25 times full load

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline at the 58% starting utilization, for tags of up to 14 bits: the trial synthesis of
# the tile at 14 bits gave 4,692 um2 of cells, which with scan flops (8%, as at 10 bits) and
# 25% for the logic that keeps compared tags within range makes about 6,330 um2. Over a 58%
# core of 1.3:1, a 1.08 um margin and site and row-pair rounding, that gives 11,403 um2.
[[goal]]
figure = "die_area_um2"
max = 11500
