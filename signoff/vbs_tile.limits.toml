# vbs_tile: the fit-and-detect tile of the Hallein-VBS volume-backscatter
# suppressor, hardened once and placed eight times in vbs_top
kind = "block"
kit = "asap7"
cells = 28000                 # planned cells; the size check allows 1.5 times this

[limits]
ir_drop_pct = 1.0             # the tile's share of 3% per rail; vbs_top takes 2.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# 1.06 GHz functional clock
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# scan shift at 200 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# any other clock, in any mode
[[timing.clock]]
name = ["*"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# sustained workload, cycles per histogram of one tile
[[goal]]
figure = "bench_cycles_per_histogram"
max = 1600

# outline set at RTL freeze: 105.57 um square, 57% of the core placed,
# the 58% utilization of the specification
[[goal]]
figure = "die_area_um2"
max = 11150
