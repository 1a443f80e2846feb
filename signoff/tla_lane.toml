include = "signoff/tla_lane.limits.toml"
design = "designs/tla_lane.json"

[files]
synth = "build/tla_lane/1_synth.v"
odb = "build/tla_lane/6_final.odb"
gds = "build/tla_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tla_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tla_lane.shift.sdc"]

# Lane budgets, from the top's register-to-register paths across the channels
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "req_credit"
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "rec_ready"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "rec_*"
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "rdo_*"
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, by location"

# The event macros sit in the top's RTL, which the lane's bench runs around it
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]
