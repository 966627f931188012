# zrop sign-off limits

kind = "block"
kit = "asap7"
cells = 96000                     # twice the planned 48,000

[limits]
ir_drop_pct = 3.0                 # each rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the IR budget
[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_32x46 = 1.0

# Core and AXI clocks, 1.10 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.040]

# Scan shift and capture, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Only where a test mode keeps the divider
[[timing.clock]]
name = "axi_clk"
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.040]
optional = true

# Raster allocation and shader completion, west edge
[[timing.port]]
name = ["alloc_*", "cmpl_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Color stage, east edge
[[timing.port]]
name = "color_*"
modes = ["func"]
input_pct = [0, 35]
output_pct = [0, 35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# L2 fill and eviction, north edge
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# AXI4-Lite, south edge, as shares of axi_clk
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Clock, resets and scan in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Every port in the test modes
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Throughput, 8 samples a cycle at the signed-off clock
[[goal]]
figure = "gsamples_per_s"
value = "bench_samples_per_cycle / period_ns"
min = 8.8

# Retirement to pass mask without bank conflict
[[goal]]
figure = "bench_retire_latency_max"
max = 10

# Outline: 1.6:1, long side east-west, sized for 50% starting utilization
# of cells and macros. The ceiling is the outline frozen with the line
# buffers that meet the streaming-miss rate (die 239.328 x 151.2 um); the
# utilization at start is the project's own check.
[[goal]]
figure = "die_area_um2"
max = 36200

[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.59
max = 1.61
