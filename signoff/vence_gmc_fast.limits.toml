# VENCE-GMC 1.25 GHz grade: the specification's limits for the same block, hardened flat,
# with the main clock at 1.25 GHz, the SRAM power scaled with it, and every other limit as
# for the 1.125 GHz grade
kind = "block"
kit = "asap7"
cells = 100000                  # twice the planned 50,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # supply on M8 and M9

# SRAM power for the IR drop: 2 mW and 1 mW at 1.125 GHz, scaled to 1.25 GHz
[power.macro_mw]
fakeram_256x64 = 2.23
fakeram7_256x32 = 1.12

# clocks: the divided clock first, since the first entry that matches binds
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8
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

# configuration, on the divided clock (625 MHz)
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

# sustained throughput of the workload run
[[goal]]
figure = "bench_pixels_per_cycle"
min = 0.792

# sustained throughput after a gapped arrival pattern
[[goal]]
figure = "bench_gapped_pixels_per_cycle"
min = 0.792

# throughput with output ready low on a random quarter of cycles, over 0.8 times the ready duty
[[goal]]
figure = "bench_stall_ratio"
min = 0.99

# port to port, with no stall
[[goal]]
figure = "bench_latency_cycles"
max = 47

# outline at the 52% starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 30840
