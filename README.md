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

![tla_top, final layout of run T7](runs/img/tla_top_layout.png)

The final `tla_top` (run T7, drawn by `make picture`): the four lanes (green)
in one column, the ingress units (cyan) and crossbars (magenta) in the west
dispatch region, and the record merge (dark green), the event buffer (red)
and its two macros (yellow) in the east region.

Both levels are signed off on the restricted list, and so is the 1.1 top.
Release 1.1 is tag `1.1` on commit 8793ff4 (release run B4, below).
Release 1.0 is tag `1.0` on commit 6d4e62c.
Its release run B2, `make release THREADS=8 ROUTE_THREADS=14` as one target
in a fresh clone with an empty `build/`, built both levels from the RTL to
GDS in 3 h 45 min and ended `SIGNOFF PASS tla_lane` (29 checks passed) and
`SIGNOFF PASS tla_top` (30 checks passed) under the release bars, where
nothing may be open. The hand-off views were written and read back, and the
project's own checks passed on the final netlists.
`signoff/pending` is empty.
B2 gave again every figure of runs L8 (lane) and T7 (top), which had been
built stage by stage on the build cache; both sign-off record checks found
all their figures (22 and 23) equal to `runs/signoff.csv`.
Power and IR figures rest on the SRAM abstracts and are estimates.

## Releases

A release is identified by its commit. The annotated tags of the same names
are made in the working repository and may not travel with a copy.

| release | commit | release run | content |
|---|---|---|---|
| 1.0 | 6d4e62c | B2 (`make release`, 3 h 45 min, SIGNOFF PASS at both levels) | tla_lane and tla_top signed off on the restricted list |
| 1.1 | 8793ff4 | B4 (`make release`, 4 h 12 min, SIGNOFF PASS of tla_lane, tla_top and tla_top_stall) | link stall counters `DESC_STALL0` to `DESC_STALL3` as a functional ECO on the routed 1.0 top (`tla_top_stall`), lanes unchanged |

Release 1.1 adds the link stall counters. Its RTL and testbench
change is `eco/stall/rtl.patch` and `eco/stall/tb.patch`, which
`make stall-src` applies to a copy in `build/tla_top_stall/src`, because
`rtl/` and `tb/tla_tb.sv` stay at their 1.0 content so that `make` still
rebuilds the 1.0 databases. What has been run on it:

- the lane's mutant 95 (bit 3 of `allocation_epoch + ALLOCATION_STEP` stuck
  at 0), which survived in L8 and B2, is caught by the new 1.0 run `epoch`,
  a flow whose bearer is evicted and allocated again k times after g gaps
  (the lane's draw is now 30 of 30 and 20 of 20). The patched bench has no
  room for `epoch`, since 12 runs is the most that signoff takes;
- the patched bench passes all 12 runs (the five 1.1 cases are phases of the
  one new run `desc_stall`, and every 1.0 run reads the four counters too), and its mutant draw catches every
  mutant but the two 1.0 survivors 30 and 105 (`signoff run
  signoff/tla_top_stall.toml --only lock,design,bench,mutants`, also in CI);
- `eco/stall/cones.py` compares all 14,556 endpoints of the 1.0 and the
  patched synthesized netlists with z3: 38 endpoints of 1.0 cells change and
  140 registers are new. Its patch (817 cells, 218 of them the read words'
  output stage) is proved equal to the patched netlist at every changed
  endpoint;
- hand-made mutants of the changed RTL on scratch copies (not committed):
  16 of 17 caught. The survivor drops the reset of the stall capture
  register beside the APB registers, which no functional test can see,
  because that register is cleared through its input before the counter
  leaves reset;
- `make stall-eco` (`flow/eco_stall.tcl`) starts from the routed 1.0 top
  ahead of fill (`5_5_eco.odb`), adds the 140 registers and 817 cells, spreads
  them over bins that stay within half full beside the APB registers and the
  ingress units with every 1.0 cell locked, hangs the new flops on leaves of
  the free-running clk tree, splices 35 of them into each of the chains
  `scan_in[19:16]`, repairs and routes incrementally. In run R2 (build
  cache, commit 79f2196 and the records after it) it routed with 0 markers,
  and `signoff run signoff/tla_top_stall.toml` gave `SIGNOFF PASS
  tla_top_stall` (30 checks): setup +15.45 ps at SS, hold +1.14 ps at FF,
  980 cells added, 8 removed (the frozen table's except list), 0 moved,
  1,256 nets rerouted. Its figures are in `runs/signoff.csv`. Run R1, its
  first placement, packed the new cells and its route did not converge;
- in R2 the project's own checks passed on the ECO netlist (scan shift
  through 21 chains, the four-state simulation of the patched RTL, flat
  timing with hold +1.14 ps at FF, hold buffers 3.10%, SLVT 0.75%, no
  off-list cell, the floorplan and scan targets), and the 1.1 hand-off
  views were written to `build/handoff_1.1` and read back;
- B3, the first release run of 1.1 (`make release THREADS=8
  ROUTE_THREADS=14` in a fresh clone of 5c20db4 with an empty `build/`,
  4 h 45 min), gave `SIGNOFF PASS` for `tla_lane`, `tla_top` and
  `tla_top_stall` under the release bars, with all three record checks
  equal to `runs/signoff.csv`, the hand-off of both releases read back and
  the own checks passing on both tops. Every database came out byte for
  byte as in B2 and R2. But make found no rule for the lane's view that
  the ECO's logic patch named, gave up on the ECO in the run's first phase
  and built it only in the second, so the target failed and B3 is no
  release. Commit 38631c1 orders the view ahead of the patch;
- B4, the release run of 1.1 (`make release THREADS=8 ROUTE_THREADS=14`
  in a fresh clone of 8793ff4 with an empty `build/`, 4 h 12 min), ran as
  one target and ended `make signoff: every step ran`. It gave `SIGNOFF
  PASS` for `tla_lane` (29 checks), `tla_top` (30) and `tla_top_stall` (31)
  under the release bars, all three record checks equal to
  `runs/signoff.csv`, the hand-off of both releases read back and the own
  checks passing on both tops, with every database as in B3. Commit 8793ff4
  is release 1.1.

## Targets and results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| clk at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | lane signed-off setup slack +5.5 ps; top +16.8 ps at sign-off; 1.1 top +15.5 ps | L8, T7, B2, B4 | d735961, 48a97c7, 6d4e62c, 8793ff4 |
| hold at FF (and SS, TT) | 0 ps | lane +6.9 ps; top +2.24 ps at FF, +25.7 ps at SS, +10.8 ps at TT; 1.1 top +1.14 ps at FF, +25.4 ps at SS, +10.65 ps at TT; removal in shift met | L8, T7, B2, B4 | d735961, 48a97c7, 6d4e62c, 8793ff4 |
| flat timing across the hierarchy | 0 ps | setup +16.82 ps at SS, hold +25.69 ps at SS and +2.24 ps at FF; 1.1 top setup +15.45 ps at SS, hold +1.14 ps at FF | T7, B2, B4 | 48a97c7, 6d4e62c, 8793ff4 |
| scan shift at 100 MHz | 10 ns | lane setup +6.84 ns, hold +6.9 ps in shift (+6.89 ns and +7.5 ps in L6); top setup +6.65 ns | B2, L6, T7 | 6d4e62c, e4c637f, 48a97c7 |
| clock slew at TT | 60 ps | top 49.4 ps (74.0 ps in T6); 1.1 top 52.9 ps | T7, B2, B4 | 48a97c7, 6d4e62c, 8793ff4 |
| descriptor rate per lane | 1000 permille | 1000 at SKID_DEPTH 1 to 4 | bench `workload`, `make skid-sweep` | 48a97c7 |
| descriptor to event latency | 15 cycles | 12 | bench `workload` | 48a97c7 |
| top outline | 1.5:1 | 198.9 x 298.4 um (1.500) | T7, B2 | 48a97c7, 6d4e62c |
| die area (goal) | lane 8,880 um2, top 59,830 um2 | lane 8,858 um2; top 59,336 um2 | L8, T7, B2 | d735961, 48a97c7, 6d4e62c |
| partition utilization | 56% at the floorplan | 56% at the floorplan, 59% after repair and routing | L8 | d735961 |
| top channels | 10 um | 6.48 um between lanes, 8.64 um south | P4 | 8d240e7 |
| routing layers | lane M6, top M7, power M8 and M9 | lane within M6, top within M7 (sign-off routing check) | L8, T7, B2 | d735961, 48a97c7, 6d4e62c |
| static IR drop (estimate, macro abstracts) | 0.75% lane, 2.25% top | lane 0.49% VDD, 0.48% VSS; top 0.71% VDD, 0.69% VSS (5.70% and 4.81% before the new grid and lane pins); 1.1 top 0.70% at the worse rail | L8, T7, T4, B2, B4 | d735961, 48a97c7, 48144ab, 6d4e62c, 8793ff4 |
| power in the workload (estimate) | none | lane 32.5 mW (58.6 mW before the macro clock gates); top 145.3 mW (253.2 mW before); 1.1 top 145.4 mW | L8, T7, T4, B2, B4 | d735961, 48a97c7, 48144ab, 6d4e62c, 8793ff4 |
| hold buffers | under 8% of cell area | lane 2.94%; top 3.18%; 1.1 top 3.10% | L8, T7, B2, B4 | d735961, 48a97c7, 6d4e62c, 8793ff4 |
| SLVT cells | at most 25% | lane 0.19% (31 cells); top 0.79% (193 cells); 1.1 top 0.75% (190 cells) | L8, T7, B2, B4 | d735961, 48a97c7, 6d4e62c, 8793ff4 |
| off-list instances | none | none in any final netlist, 1.1 included | L8, T7, B2, B4 | d735961, 48a97c7, 6d4e62c, 8793ff4 |
| DRC and LVS | no error beyond a stock block's | lane: pass; top: pass; 1.1 top: pass | L8, T7, B2, B4 | d735961, 48a97c7, 6d4e62c, 8793ff4 |
| cells | lane 40,000, top 32,000 | lane 16,635 after routing; top 24,451 of its own after routing; 1.1 top 980 added and 8 removed by the ECO | L8, T7, B2, B4 | d735961, 48a97c7, 6d4e62c, 8793ff4 |

B2 is the release run of 1.0 (tag `1.0`, commit 6d4e62c) and B4 that of
1.1 (tag `1.1`, commit 8793ff4). Every figure in a row that names one of
them was read from that run's sign-off reports or the project's checks in
it, and B4 gave every 1.0 figure of B2 again. The 1.1 figures name the
`tla_top_stall` top; its lanes are the 1.0 lanes.
The commit of a release run is the release commit that it built, and that
of any other run the one that landed its record; the build scripts
of run L8 changed later only in the ECO's routing rules, and a rerun of the
lane's round with them gave a byte-identical database.
Run records are in `runs/` (`runs/index.rst`).
Figures that rest on the SRAM abstracts are estimates, because the macros
have typical-only timing views.

## Known weaknesses

- The top's mutants 30 and 105 (`tla_apb_slave.sv`, the condition that
  steps the APB request token) survive. A readout is issued only when none is
  outstanding, and the token is copied with the command, so the token compare
  is always true where it is evaluated and no output can show the change. The
  mutant check passes with them (29 of 30 and 19 of 20 caught).
- The router can stop an ECO round with DRT-1231 at a pin of a net that no
  change touched (runs L8 and T6). The lane's round routes every net again
  from the start. The top's rounds route incrementally and, on that stop,
  take the named net's wires off and start again, which in run T6 cost a
  route as long as the first detailed route (1 h 34 min; 35 min in run B2
  with the router on 14 threads).
- The static IR analysis reads each lane as one node tied to all its supply
  pin pieces, so the top's figure spreads a lane's current over the pieces
  where the top's grid is strongest. The drop inside a lane is covered by
  the lane's own sign-off (0.49%), and the two together stay within 3%.
- The last ECO round at the top places its delay cells from the second
  round's extraction and has no pass after its own reroute, because a pass
  after an extraction would start from rewritten wires. Its margins (3 ps,
  12 ps on input-port paths) held in run T7 with +2.24 ps left at FF.
- The three ECO scripts at the top open with the same sequence of view,
  parasitic and SDC reads. It was left repeated in the last round rather
  than moved into the shared file, because a change there reruns every ECO
  round of both levels.
- A full build takes 3 h 45 min with the router on 14 threads (run B2).
  That the router's thread count leaves its result unchanged rests on how
  it batches its work, on the lane's routed database (byte-identical on 14
  and 3 threads) and on the top's figures; the top's databases were not
  compared byte for byte across counts. The other stages repeat exactly
  only at `THREADS=8`.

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
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | run table, run records and pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off;
only `SIGNOFF PASS` counts as signed off.
It also uses Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3, GNU make, rumur for `make model`,
GNU patch for the release 1.1 copy, and z3 for the proofs of the 1.1 logic
patch (`eco/stall/cones.py`).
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

It rebuilds both levels of 1.0 from the checkout to GDS, and then the
release 1.1 top by its ECO on the routed 1.0 top (`make stall-finish`).
It writes the hand-off views (`make handoff`: GDS, the lane's LEF and
Liberty per corner, netlists, SPEF per corner, the SDCs by mode and the
restricted cell list, in `build/handoff/` for 1.0 and `build/handoff_1.1/`
for 1.1, each read back once in KLayout or OpenROAD), runs `signoff run`
whole on `tla_lane`, `tla_top` and `tla_top_stall`, and runs the project's
own checks on the final netlists (`make checks-final` for 1.0 and
`make checks-stall` for the 1.1 top: scan shift through every chain, the
four-state reset simulation, flat timing at SS and FF with each lane's
SPEF, hold buffer and SLVT budgets, the restricted list, and the floorplan
and scan targets).
The lane's sign-off runs beside the top's flow and the ECO, then the two
tops' sign-off runs side by side, followed by the hand-off and the checks,
two jobs at a time.
It takes hours and runs outside CI.
`make release` is the same run with `signoff run --release` at every level,
where nothing may be open.
The release run is

    make release THREADS=8 ROUTE_THREADS=14

`THREADS` sets every stage's thread count, and `ROUTE_THREADS` (default
`THREADS`) that of the detailed router alone, in the routing and ECO stages.
Keep `THREADS` at 8 to repeat the recorded runs exactly.

## RTL freeze

The RTL is frozen at commit 884637c.
The changes at closure (commits 6101a0e and 910681a) came from the design
review and are recorded in `doc/design_review.rst`.
After it, an RTL change needs a reason from a report, a review or a failing
test, written in its commit and in `doc/design_review.rst`.
