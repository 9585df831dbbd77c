# Ainslie-L2 tenant-hold ECO sign-off limits, the same as the block's, from the specification
kind = "block"
kit = "asap7"

# Planned size is about 50,000 instances; the ceiling is twice that
cells = 100000

# 3% per rail at 1.25 times each workload's power is 2.4% at the workload's own power
[limits]
ir_drop_pct = 2.4

# Signals on M1 to M7; M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks: setup uncertainty is 3% of each period, hold uncertainty 8 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.0353]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func", "mbist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name = ["test_clk"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

# Shift: four groups at 62.5 MHz, divided from the test clock
[[timing.clock]]
name = ["shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3"]
modes = ["shift"]
period_ns = 16.0
uncertainty_ns = [0.008, 0.48]

# Every port: driver and load
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# West: test ports
[[timing.port]]
name = ["test_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# West: AHB-Lite on the fabric clock
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# South: crossbar
[[timing.port]]
name = ["xbar_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]

# North: data partition
[[timing.port]]
name = ["dp_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# East: memory side
[[timing.port]]
name = ["mem_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

# Scan modes: every functional port is driven and observed by the tester
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Request to hit command, uncontended
[[goal]]
figure = "bench_hit_latency_cycles"
max = 5

# One lookup per cycle on a stream of read hits
[[goal]]
figure = "hit_lookups_per_cycle"
value = "bench_hit_stream_lookups / bench_hit_stream_cycles"
min = 1.0

# Outline fixed at RTL freeze: core 209.142 x 131.220 um, sized for 56% placed utilization at 1.6:1,
# with a 2.16 um margin on every side, so the die is 213.462 x 135.540 um
[[goal]]
figure = "die_area_um2"
max = 28933
