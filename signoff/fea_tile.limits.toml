# fea_tile: one of eight identical tiles, hardened once
kind = "block"
kit = "asap7"

# twice the tile's estimate of 24,500 cells
cells = 49000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# 3% at 1.25 times virus power is 2.4% at virus power, shared 0.4% tile and 2.0% top
[limits]
ir_drop_pct = 0.4

[power]
workload = "test=virus"

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline fixed at RTL freeze from 56% starting utilization of the tile: 102.600 x 85.860 um = 8,809.2 um2
[[goal]]
figure = "die_area_um2"
max = 8810
