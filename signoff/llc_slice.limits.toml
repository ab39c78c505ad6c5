# Hokitika LLC slice: limits of the specification
kind = "block"
kit = "asap7"

# ceiling: twice the planned size of about 50,000 placed cells
cells = 100000

[limits]
# the block's share of the 3% per rail; the chip's grid above it takes the other 1.5%
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

# static drop is taken with these macro powers
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x256 = 2.0

# crossings between core_clk and fab_clk are bounded by the faster period
[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# crossbar ports, north edge
[[timing.port]]
name = "xbar*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# memory-side port, south edge
[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AHB-Lite and error interrupt, east edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "err_irq"
modes = ["func"]
output_ns = [0.0, 1.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# workload throughput and latency, per pipe
[[goal]]
figure = "bench_read_bytes_per_cycle"
min = 32.0

[[goal]]
figure = "bench_writes_per_cycle"
min = 0.5

[[goal]]
figure = "bench_read_hit_cycles"
max = 7

# outline at the RTL freeze: 50% starting utilization at about 2:1, 360.126 x 174.96 um
[[goal]]
figure = "die_area_um2"
max = 63010.0
