# Hash-join probe engine: limits of the specification

kind = "block"
kit = "asap7"

# About 50,000 placed instances were estimated; the ceiling is twice that
cells = 100000

[limits]
# 3% at 1.25 times the sustained-probe workload's power; static drop is linear in current, so 3 / 1.25
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

[power]
# SRAM power budgets
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 3.0

[timing]
# Crossings and asynchronous inputs are bounded by one core period
max_delay_ns = 0.943

# Clocks: scan shift at 100 MHz first, since the first entry that matches binds
[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "capture", "mbist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.008, 1.2]

# Ports in scan shift: 40% of the 10 ns shift period each way, the TAP's included
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# North: NIC response and read request
[[timing.port]]
name = ["rsp_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["req_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

# West: key ingest from the scan engine
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# East: matches to the DMA writer
[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# South: register port on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# South: TAP on tck, 25% of its period each way
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# South: scan ports outside shift, 40% of the core period
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Sustained probe throughput: four lines every five core cycles
[[goal]]
figure = "bench_lines_per_cycle"
min = 0.8

# Response pin to chain-hop request pin without contention
[[goal]]
figure = "bench_hop_cycles"
max = 6

# Outline fixed at RTL freeze: die 212.706 x 153.360 um, core 208.386 x 149.040 um
# at 54% starting utilization, 1.4:1 with long edges north and south
[[goal]]
figure = "die_area_um2"
max = 32621
