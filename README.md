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
`tla_lane` is signed off: its whole run ends `SIGNOFF PASS tla_lane` (run L8,
rebuilt with the changes at closure: 8-bit transport-loss epoch, gated macro
clocks, flow macros read only for TCP).
`tla_top` was last signed off whole before those changes (run T4), with 25
checks passed and static IR drop, slew at 27 pins of one net and hold at FF
by 1.19 ps open.
The top is being rebuilt with `SKID_DEPTH` 4, the new lane, the new power
grid and the corrected ECO rounds; until its whole run, the T4 misses stand
in `signoff/pending` with their figures.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clk at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | lane signed-off setup slack +5.5 ps; top +33.8 ps at sign-off | L8, T4 |
| hold at FF (and SS, TT) | 0 ps | lane +6.9 ps; top -1.19 ps at FF on one scan endpoint (open); removal in shift met | L8, T4 |
| scan shift at 100 MHz | 10 ns | lane setup +6.89 ns, hold +7.5 ps in shift; top setup +6.61 ns | L6, T4 |
| descriptor rate per lane | 1000 permille | 1000 at SKID_DEPTH 1 to 4 | bench `workload`, `make skid-sweep` |
| descriptor to event latency | 15 cycles | 12 | bench `workload` |
| top outline | 1.5:1 | 198.7 x 298.1 um (1.500) | P4 |
| die area (goal) | lane 8,880 um2, top 59,830 um2 | lane 8,858 um2; top 59,235 um2 before the rebuild | L8, T4 |
| partition utilization | 56% at the floorplan | 56% at the floorplan, 59% after repair and routing | L8 |
| top channels | 10 um | 6.48 um between lanes, 8.64 um south | P4 |
| routing layers | lane M6, top M7, power M8 and M9 | lane within M6, top within M7 (sign-off routing check) | L8, T4 |
| static IR drop (estimate, macro abstracts) | 0.75% lane, 2.25% top | lane 0.49% VDD, 0.48% VSS; top 5.70% VDD, 4.81% VSS at the lanes' centres (open), 0.78% and 1.70% estimated for the new grid | L8, T4, I1 |
| power in the workload (estimate) | none | lane 32.5 mW (58.6 mW before the macro clock gates); top 253 mW before | L8, T4 |
| hold buffers | under 8% of cell area | lane 2.9%; top 2.5% | L8, T4 |
| SLVT cells | at most 25% | lane 0.19% (31 cells) in the final netlist; top 1.0% (181 cells) | L8, T4 |
| off-list instances | none | none in the lane's final netlist; none in the top's | L8, T4 |
| DRC and LVS | no error beyond a stock block's | lane: pass; top: pass | L8, T4 |
| cells | lane 40,000, top 32,000 | lane 16,635 after routing; top 17,968 of its own after routing | L8, T4 |
Run records are in `runs/` (`runs/index.rst`).
Figures that rest on the SRAM abstracts are estimates, because the macros
have typical-only timing views.

## Known weaknesses

- The top's mutants 30 and 105 (`tla_apb_slave.sv`, the condition that
  steps the APB request token) survive. A readout is issued only when none is
  outstanding, and the token is copied with the command, so the token compare
  is always true where it is evaluated and no output can show the change. The
  mutant check passes with them (29 of 30 and 19 of 20 caught).
- The lane's ECO round routes every net again, because its incremental route
  stopped twice on DRT-1231 at a pin of an untouched net (run L8). The top's
  rounds still route incrementally and can meet the same stop.
- The top's IR figures for the new grid are estimates from the T4 placement
  (run I1), in which the analysis reads each lane as one node tied to all its
  pin pieces.
- `make signoff` has not been run end to end as one target; its parts were
  run one by one.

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

## Sign-off and hand-off

    make signoff

It rebuilds both levels from the checkout to GDS, writes the hand-off views
(`make handoff`: GDS, LEF, Liberty per corner, netlists, SPEF per corner and
the SDCs, in `build/handoff/`), runs `signoff run` whole on `tla_lane` and
then on `tla_top`, and runs the project's own checks on the final netlists
(`make checks-final`: scan shift through every chain, the four-state reset
simulation, flat timing at SS and FF with each lane's SPEF, hold buffer and
SLVT budgets, the restricted list, and the floorplan and scan targets).
It takes hours and runs outside CI.

## RTL freeze

The RTL is frozen at commit 884637c.
The changes at closure (commits 6101a0e and 910681a) came from the design
review and are recorded in `doc/design_review.rst`.
After it, an RTL change needs a reason from a report, a review or a failing
test, written in its commit and in `doc/design_review.rst`.
