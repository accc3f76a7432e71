# Yecla-LCE speed grade at 1.32 GHz, flat on ASAP7: the specification's limits
kind = "block"
kit = "asap7"

# the requirements' estimate of 50,000 cells, held as a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# each SRAM modeled at 3 mW over its footprint at 1.188 GHz, scaled to the
# grade's clock (3 x 0.84175 / 0.7575 = 3.334 mW)
[power]
macro_mw.fakeram_256x64 = 3.34

# clocks in functional mode, 1.32 GHz and half of it from the same source
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.7575
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.515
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

# the outline of releases 1.1 to 1.4, so that the grade drops in where they sit
[[goal]]
figure = "die_area_um2"
max = 26431

# standard cells' power at TT on the workload run at the grade's clock: no
# more energy a cycle than release 1.2, whose cells drew 35.8416 mW at
# 0.84175 ns (35.8416 x 0.84175 / 0.7575 = 39.828 mW)
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 39.828

# hold at the fast corner keeps 6 ps in every mode, since flat timing at the
# top reads hold inside the block up to 6 ps worse
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.006
