# fea_array: the top level, with eight fea_tile partitions and twelve SRAMs
kind = "block"
kit = "asap7"

# twice the top's own estimate of 13,000 cells
cells = 26000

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

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# decoder adjacent
[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

# scorer across the die
[[timing.port]]
name = "feat_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 5.0]

# 3% at 1.25 times virus power is 2.4% at virus power, shared 2.0% top and 0.4% tile
[limits]
ir_drop_pct = 2.0

# each SRAM counts as 3 mW for IR analysis
[power]
workload = "test=virus"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x256 = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# throughput, from the FIGURE lines of the two sustained bench runs
[[goal]]
figure = "bench_min_hits_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_doc_interval_cycles"
max = 12.0

# outline fixed at RTL freeze from 56% starting utilization of the tile: 477.36 x 238.68 um = 113,936.3 um2
[[goal]]
figure = "die_area_um2"
max = 113940
