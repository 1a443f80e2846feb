include = ["signoff/tla_top.limits.toml", "signoff/tla_top.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/tla_top/1_synth.v"
odb = "build/tla_top/6_final.odb"
gds = "build/tla_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tla_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tla_top.shift.sdc"]

# Scan ports in func mode, at the descriptor and event budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "tla_lane"
lef = "build/tla_lane/abstract/tla_lane.lef"
gds = "build/tla_lane/6_final.gds"
lib = { slow = "build/tla_lane/abstract/tla_lane_SS.lib", typical = "build/tla_lane/abstract/tla_lane_TT.lib", fast = "build/tla_lane/abstract/tla_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, by location"
