kind = "block"
kit = "asap7"

# Full-rate derivative with two key-equation engines

# twice the planned 47,000 placed cells
cells = 94000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# West input stream
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"

# East output stream
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.445]
load_ff = 8.0

# South AXI4-Lite, timed against axi_clk
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# North clock, reset and scan ports
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Engine count: two, read from the block by the sustained run
[[goal]]
figure = "bench_engines"
min = 2
max = 2

# Throughput: one codeword every 64 cycles (35.9 Gb/s)
[[goal]]
figure = "bench_cycles_per_codeword"
max = 64

# Latency: at most 240 cycles, first symbol in to first symbol out
[[goal]]
figure = "bench_max_latency_cycles"
max = 240

# Latency: one constant over every run
[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline: the 54% outline of the frozen two-engine scan netlist
# (160.6 x 102.1 um)
[[goal]]
figure = "die_area_um2"
max = 16400
