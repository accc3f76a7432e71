# Sign-off of yecla_lce, flat on ASAP7
include = "signoff/yecla_lce.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_cfg"]]

# the flow's build folder; -D build=... judges another run of it
[vars]
build = "build/yecla_lce"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/yecla_lce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yecla_lce_shift.sdc"]

# the project's own SRAM model: a write replaces the word
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
