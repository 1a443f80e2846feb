include = ["signoff/tla_top_stall.limits.toml", "signoff/tla_top.bumps.toml"]
design = "designs/tla_top_stall.json"
patience = 4

[files]
synth = "build/tla_top_stall/1_synth.v"
odb = "build/tla_top_stall/6_final.odb"
gds = "build/tla_top_stall/6_final.gds"

# The ECO starts from the routed 1.0 top ahead of fill, and only new cells
# are placed. The eight cells under except are 1.0 gates of the APB
# slave's clk_read decode (its two gate enables and the next state of its
# handshake) that drive nothing once the rewritten cone takes those
# endpoints, and the ECO removes them (its report stall_removed.txt). The
# read multiplexer keeps its 1.0 gates, since the new words are ORed in at
# the response bank's D pins.
[frozen]
start = "build/tla_top/5_5_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_27538_", "_27539_", "_27589_", "_27619_", "_27621_", "_27647_", "_27650_", "_27652_"]
reason = "release 1.1 is a functional ECO on the routed 1.0 top, whose lanes, pins and placed cells stay where they are; the excepted cells are 1.0 gates of the slave's clk_read decode that the rewritten cone leaves without a load"

# Size of the change
# The plan put it at about 140 flops and 400 to 600 cells. The 1.0
# synthesis script maps the patched RTL to 897 cells more than 1.0, and the
# proved patch (eco/stall/cones.py) holds 140 registers and 817 cells, so
# the bounds allow that and the repair's buffers.
[[goal]]
figure = "cells_added"
max = 1200

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3000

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
