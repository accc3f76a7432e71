# Sign-off of release 1.6 of yecla_lce: release 1.4's gated RTL with the
# frame start and framing error mends, and 1.2's bench, laid out for less power as a full mask
# set with release 1.4's goals
include = "signoff/yecla_lce.limits.toml"
design = "$build/src/design.json"
related_clocks = [["clk_core", "clk_cfg"]]

# The build folder, whose src holds the gated RTL and 1.2's bench
[vars]
build = "build/yecla_lce_lp"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# The workload run and window are the default ones, the run named workload
# from start to end, as in 1.2's sign-off.

# Standard cells' power at TT on that run, at most 90% of signoff-8's:
# power_mw 73.8529 less macro_power_mw 38.0113 is 35.8416 mW, and 90% of
# it 32.2575 mW (runs/power-breakdown.rst).
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 32.2575

# Setup at the slow corner keeps 10 ps in every mode, the guard band that
# power recovery may not spend, and hold at the fast corner 6 ps.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.006

[[mode]]
name = "func"
sdc = ["constraints/yecla_lce_lp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yecla_lce_lp_shift.sdc"]

# the project's own SRAM model: a write replaces the word
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# The enable rules of the specification's "Enables", checked at SRAM and clock gate
# pins, which the design's own bench may not reach. The check of each gate of
# releases 1.4 to 1.6 against its bank's load condition binds into the RTL's units,
# which the mutant runs flatten, so it runs apart (make lp-gate-rules).
[[extra_bench]]
top = "yecla_lce_tb"
files = ["$build/src/tb/models/INVx1_ASAP7_75t_R.v", "$build/src/tb/models/AO22x1_ASAP7_75t_R.v",
         "$build/src/tb/models/ICGx1_ASAP7_75t_R.v", "$build/src/tb/yecla_lce_rules.sv", "$build/src/tb/yecla_lce_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=halfpel +case=halfpel", "+test=narrow +case=narrow", "+test=reset_core +case=small"]

# resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset pin feeds only the first stage of its own two-stage synchronizer, for assertion and release alike; the domain reset, the port gating and the clock gate enables all take the second stage (specification, Clocks, resets and modes)"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "in scan shift scan_mode bypasses both synchronizers and each pin drives its domain's reset directly"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the DLLx1 lockup latch between the clk_cfg and clk_core parts of a scan chain"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[1]", "s_axil_wstrb[3]"]
reason = "no register has bits in bytes 1 and 3 of the write data (interface, Registers), so those bytes and their strobes are not read"
