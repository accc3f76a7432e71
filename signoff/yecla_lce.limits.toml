# Yecla-LCE, flat on ASAP7: the specification's limits
kind = "block"
kit = "asap7"

# the requirements' estimate of 50,000 cells, held as a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# each SRAM modeled at 3 mW over its footprint for IR drop
[power]
macro_mw.fakeram_256x64 = 3.0

# clocks in functional mode, 1.188 GHz and half of it from the same source
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.84175
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.6835
uncertainty_ns = [0.008, 0.025]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# input stream, north edge
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# results, east edge
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# AXI4-Lite and interrupt, south edge, on clk_cfg
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.76]
output_ns = [0.0, 0.76]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.76]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan data in shift mode, west edge
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# clocks and resets
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained throughput, scaled to eight lanes
[[goal]]
figure = "cycles_per_block_at_8_lanes"
value = "bench_cycles_per_block * bench_lanes / 8"
max = 256

# vector turnaround
[[goal]]
figure = "bench_turnaround_cycles"
max = 6

# outline fixed at RTL freeze: 177.66 x 148.77 um die, 1.2:1 core at 54%
[[goal]]
figure = "die_area_um2"
max = 26431
