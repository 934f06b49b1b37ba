# VENCE-GMC three-engine derivative: the specification's limits for the level vence_gmc_e3,
# hardened flat, with the throughput of three engines and its own outline
kind = "block"
kit = "asap7"
cells = 82000                   # twice the planned 41,000 for three engines, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # supply on M8 and M9

[power.macro_mw]
fakeram_256x64 = 2.0
fakeram7_256x32 = 1.0

# clocks: the divided clock first, since the first entry that matches binds
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

# video in, west, and the main reset
[[timing.port]]
name = ["s_axis_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# output ready, east
[[timing.port]]
name = ["m_axis_tready"]
modes = ["func"]
input_ns = [0.0, 0.400]

# video out, east
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
output_ns = [0.0, 0.355]

# configuration, on the divided clock
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

# scan ports in functional mode, as video in
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# every port in scan shift and capture
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# sustained throughput of the workload run, three engines at 0.6 pixels per cycle, less 1%
[[goal]]
figure = "bench_pixels_per_cycle"
min = 0.594

# sustained throughput after a gapped arrival pattern
[[goal]]
figure = "bench_gapped_pixels_per_cycle"
min = 0.594

# throughput with output ready low on a random quarter of cycles, over 0.6 times the ready duty
[[goal]]
figure = "bench_stall_ratio"
min = 0.99

# port to port, with no stall
[[goal]]
figure = "bench_latency_cycles"
max = 47

# outline at the 52% starting utilization of the three-engine netlist (about 24,630 um2), with 1.1% for the estimate
[[goal]]
figure = "die_area_um2"
max = 24900
