# Specification limits of the dateline VC ingress port (ASAP7)
kind = "block"
kit = "asap7"

# Planned size about 48,000 cells, bar at twice that
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.0

# Core clock at 1.03125 GHz, the lane rate over 100
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.969697
uncertainty_ns = [0.008, 0.030]

# AXI4-Lite clock at half the core clock, from the same root
[[timing.clock]]
name = ["clk_axi"]
modes = ["func"]
period_ns = 1.939394
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["clk_core", "clk_axi"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Link layer, south edge: flits in at 45%, credits out at 40%
[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 40]

# Crossbar, north edge: flits and VC requests out at 50%
[[timing.port]]
name = ["xbar_*"]
modes = ["func"]
output_pct = [0, 50]

# Credit and busy broadcasts from the outputs, north edge: in at 55%
[[timing.port]]
name = ["bcast_*"]
modes = ["func"]
input_pct = [0, 55]

# AXI4-Lite, east end: 50% of its own period
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Resets and scan, east end, and every port during shift
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Outline fixed at RTL freeze: 399.76 x 81.54 um, from the frozen netlist at the
# 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 32597

# Sustained workload: one flit in and one out per cycle
[[goal]]
figure = "bench_in_flits_per_cycle"
min = 0.99

[[goal]]
figure = "bench_out_flits_per_cycle"
min = 0.99

[[goal]]
figure = "throughput_gbps"
value = "bench_out_flits_per_cycle * 256 / period_ns"
