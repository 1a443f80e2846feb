# Octagon-TLA: GTP-U tunnel loss analyzer

The tunnel loss analyzer sits behind the header parser of a mobile-core
monitoring probe that taps four 400GbE links.
It takes one 192-bit descriptor per packet and link, steers each tunnel to one
of four analysis lanes, tracks every tunnel direction and inner TCP flow in
two-way context tables, and reports transport, radio-side, core-side and
after-tap loss as 64-bit events toward the host DMA.
Configuration and context readout use an APB port on its own clock.
It is built RTL to GDS on ASAP7 with a restricted cell list at 900 MHz, as
`tla_top` with four instances of the hardened partition `tla_lane`.

![tla_top after placement](runs/img/tla_top_place.png)

`tla_top` after placement, with the four lanes in one column, the dispatch
region west and the event macros east.

The design is **not signed off**.
`tla_lane` has been through the whole flow to GDS, and its first whole
sign-off run ends `SIGNOFF OPEN` with 25 checks passed and two open (static IR
drop and electrical, listed in `signoff/pending`).
`tla_top` is placed, and its clock tree, routing and sign-off run are the work
in progress.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clk at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | lane signed-off setup slack +37.7 ps; top placed +85.6 ps (ideal clocks) | L5, P4 |
| hold at FF (and SS, TT) | 0 ps | lane +7.5 ps; top not yet measured | L5 |
| scan shift at 100 MHz | 10 ns | lane setup +6.99 ns, hold +7.5 ps in shift | L5 |
| descriptor rate per lane | 1000 permille | 1000 at SKID_DEPTH 1 to 4 | bench `workload`, `make skid-sweep` |
| descriptor to event latency | 15 cycles | 12 | bench `workload` |
| top outline | 1.5:1 | 198.7 x 298.1 um (1.500) | P4 |
| partition utilization | 56% at the floorplan | 56.04% at the floorplan, 58.6% after repair and routing | P1, L5 |
| top channels | 10 um | 6.48 um between lanes, 8.64 um south | P4 |
| routing layers | lane M6, top M7, power M8 and M9 | lane routed within M6 (no M7 wire) | L5 |
| static IR drop (estimate, macro abstracts) | 0.75% lane, 2.25% top | lane 0.87% (open); top not measured | L5 |
| hold buffers | under 8% of cell area | lane 3.4% | L4 |
| SLVT cells | at most 25% | 0% in both synthesized netlists | S1 |
| off-list instances | none | none in either synthesized netlist | S1 |
| DRC and LVS | no error beyond a stock block's | lane: pass | L5 |
| cells | lane 40,000, top 32,000 | lane 16,130 placed after routing, top 15,863 placed | L5, P4 |

Run records are in `runs/` (`runs/index.rst`).
Figures that rest on the SRAM abstracts are estimates, because the macros
have typical-only timing views.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench, macro simulation models, scan and four-state benches |
| `model/` | Python reference model, vector generator, Murphi protocol models |
| `tests/cases/` | vectors and bad-input cases that the project writes |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | restricted cell list, stage runner and the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, protocol models |
| `runs/` | run table, run records and pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off;
only `SIGNOFF PASS` counts as signed off.
It also uses Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3, GNU make, and rumur for `make model`.
The ASAP7 kit and the OpenROAD flow's asap7 platform files are read in place
from `$FLOW_HOME`.

## Test command

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the
model's unit tests, the self-tests of the project's own checks, the lane's
flow through global placement, the floorplan check and `signoff run --early`
at both levels.
`make model` runs the Murphi models, outside CI.
Keep `build/` as a link to a cache folder when working by hand.
