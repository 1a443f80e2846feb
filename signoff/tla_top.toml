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

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave captures each access in its setup phase, when psel is asserted in idle, and answers in the access phase that follows; the access phase is known from its own state"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest writable field is RDO_CMD at 14 bits, so write data above bit 13 is not stored"

# APB handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge"]
reason = "request and acknowledge form a four-phase handshake, each through a two-stage tla_sync2 into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_token", "u_apb.request_data", "u_apb.request_word"]
reason = "the request bank is loaded when request rises and held until the acknowledge returns, and the clk side takes it on the synchronized request; its path is bounded to 1,111 ps while request passes two clk flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_error", "u_apb.response_data"]
reason = "the response bank is loaded at the clk edge at which acknowledge rises and held until the request falls, and the pclk side takes it on the synchronized acknowledge; its path is bounded to 1,111 ps while acknowledge passes two pclk flops"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset enters through tla_reset_sync, asserted asynchronously and released after two edges of its clock; presetn has one synchronizer per clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "with test_mode at 1 the synchronizers pass the reset pin straight through, so that scan controls the reset"
