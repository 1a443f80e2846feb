# tla_lane, the hardened analysis lane (four instances in tla_top)
kind = "block"
kit = "asap7"
cells = 40000                      # ceiling, twice the planned 20,000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                  # 900 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]

[limits]
ir_drop_pct = 0.75                 # lane share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.5  # context macro power model

[[goal]]
figure = "die_area_um2"            # outline at 56% starting utilization, 8,794 um2 at RTL freeze, 1% for late changes
max = 8880
