# Tickseed-MPF, the specification's limits for the flat block

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.2

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "bist"]
period_ns = 2.353
uncertainty_ns = [0.008, 0.035]

# Any other clock in the functional modes, such as a generated one
[[timing.clock]]
name = ["*"]
modes = ["func", "bist"]
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Host command and status, west
[[timing.port]]
name = ["hc_*", "hs_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Submission and completion for A and B, path events, east
[[timing.port]]
name = ["sqa_*", "sqb_*", "cqa_*", "cqb_*", "path_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

# Data mover pass-through, north in and south out
[[timing.port]]
name = ["dm_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

# AXI4-Lite on the register clock, west
[[timing.port]]
name = ["axi_*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

# Test and any other port, at the tightest budget above
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Scan shift, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Throughput, latency and test time from the bench
[[goal]]
figure = "bench_cycles_per_command"
max = 2.0

[[goal]]
figure = "bench_completion_latency_cycles"
max = 6

[[goal]]
figure = "bench_dm_latency_cycles"
min = 2
max = 2

[[goal]]
figure = "bench_mbist_cycles"
max = 19999

# Outline at 52% utilization, fixed at RTL freeze (die 354.672 x 222.48 um)
[[goal]]
figure = "die_area_um2"
min = 78500
max = 79300
