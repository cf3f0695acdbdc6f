# vbs_top: the Hallein-VBS volume-backscatter suppressor, with eight
# vbs_tile partitions and sixteen 64x256 histogram buffers
kind = "block"
kit = "asap7"
cells = 12000                 # the top's own planned cells; the size check allows 1.5 times this

[limits]
ir_drop_pct = 2.0             # the top's share of 3% per rail; vbs_tile takes 1.0

[routing]
top_layer = "M7"              # M8 and M9 carry power only
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_64x256 = 2.5

# functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.886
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

# histogram stream, north edge; the neighbor abuts
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# result stream, east edge
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# AXI4-Lite on cfg_clk, south edge
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# scan ports, and every port in shift mode
[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# sustained workload: cycles per histogram of one tile, and of the block
[[goal]]
figure = "bench_cycles_per_histogram"
max = 1600

[[goal]]
figure = "bench_block_cycles_per_histogram"
max = 230

# outline set at RTL freeze: 460.24 x 333.72 um, 1.38 times as wide as it is
# tall, at the 54% utilization of the specification (cells of the top and the
# tiles and the SRAMs over the core less the keep-out)
[[goal]]
figure = "die_area_um2"
max = 153600
