# Octagon-TLA: GTP-U tunnel loss analyzer

The tunnel loss analyzer sits behind the header parser of a mobile-core
monitoring probe that taps four 400GbE links. It takes one 192-bit descriptor
per packet and link, steers each tunnel to one of four analysis lanes, tracks
every tunnel direction and inner TCP flow in two-way context tables, and
reports transport, radio-side, core-side and after-tap loss as 64-bit events
toward the host DMA. Configuration and context readout use an APB port on its
own clock. It is built RTL to GDS on ASAP7 with a restricted cell list at
900 MHz, as `tla_top` with four instances of the hardened partition `tla_lane`.
A second speed grade at 1 GHz, `tla_top_1000` with four `tla_lane_1000`, is
being built for release 1.2 (see Releases).

![tla_top, final layout of release run B5](runs/img/tla_top_layout.png)

The final `tla_top` of release run B5 (drawn by `make picture`): the four lanes (green)
in one column, the ingress units (cyan) and crossbars (magenta) in the west
dispatch region, and the record merge (dark green), the event buffer (red) and
its two macros (yellow) in the east region.

## Targets and results

| target | limit | measured at 900 MHz (release run B5) | 1 GHz grade (run; G3 and G4 on the 1.1 RTL, G5 before the late-SYN repair, G6 on the present RTL) |
|---|---|---|---|
| clk at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | setup slack at sign-off: lane +46.7 ps; top +4.94 ps (a merge count to the write data of `u_evt_ram0`) | 1.000 ns: lane +34.0 ps at sign-off (G5), +7.58 ps with every check but the record passing (G6); top -7.11 ps in the flow (G4), -57.96 ps after the first ECO round (G6, stopped), not signed off |
| hold at FF (and SS, TT) | 0 ps | lane +7.25 ps at FF, +31.0 ps at SS, +17.3 ps at TT; top +3.09 ps at FF, +28.4 ps at SS, +12.6 ps at TT; shift met at sign-off | lane +5.87 ps at FF, +35.8 ps at SS (G5) |
| flat timing across the hierarchy | 0 ps | setup +4.94 ps at SS; hold +28.44 ps at SS and +3.09 ps at FF | not run yet |
| scan shift at 100 MHz | 10 ns | setup in shift: lane +6.90 ns, top +4.31 ns; the scan shift simulation passes the lane (4 chains, 3,841 flops) and the top (21 chains, 22,162 flops) | lane setup +6.93 ns (G5) |
| clock slew at TT | 60 ps | lane 31.6 ps; top 54.2 ps | lane 32.7 ps (G5) |
| descriptor rate per lane | 1000 permille | 1000 in the workload, where the four links address four different lanes in every cycle, at `SKID_DEPTH` 1 to 4 (bench `workload`, `make skid-sweep`); with a uniformly random lane about 655 per link, the head-of-line limit for four inputs, cited and not measured | 1000 at `SKID_DEPTH` 1 to 4 on the grade's RTL (G2) |
| descriptor to event latency | 15 cycles | 12 (bench `workload`) | 12 (G2) |
| top outline | 1.5:1 | 198.72 x 298.08 um (1.500) | the 900 MHz outline (G2) |
| die area (goal) | lane 8,880 um2, top 59,830 um2 | lane 8,851.6 um2; top 59,234 um2 | lane 8,851.6 um2 (G5) |
| partition utilization | 56% at the floorplan | 56% at the floorplan, 59% after repair and routing | 56% at the floorplan, 59% after routing (G5) |
| top channels | 10 um | 6.48 um between lanes, 8.64 um south (`make check-floorplan-top`) | the 900 MHz floorplan (G2) |
| routing layers | lane M6, top M7, power M8 and M9 | lane within M6; top within M7 (sign-off routing check) | lane within M6 (G5) |
| static IR drop (estimate, macro abstracts) | 0.75% lane, 2.25% top | lane 0.26%; top 0.90% (worse rail of each) | lane 0.34% (G5) |
| power in the workload (estimate) | none | lane 31.5 mW; top 141.3 mW | lane 34.1 mW (G5) |
| hold buffers | under 8% of cell area | lane 2.27%; top 2.57% | lane 2.6% (G5); top 4.5% (G4), flow's counts |
| SLVT cells | at most 25% | lane 0.06% (10 cells); top 0.93% (234 cells) | lane not counted in G5 (0.23% in G3); top 0.35% (96 cells) (G4) |
| off-list instances | none | none in either final netlist | not checked yet |
| DRC and LVS | no error beyond a stock block's | lane: pass; top: pass | lane: pass (G5) |
| cells | lane 40,000, top 32,000 | lane 16,459 after routing; top 25,248 of its own after routing (own budget check) | lane 16,672 after routing (G5); top 27,315 after routing (G4) |

Run B5 is the release run of 1.1.1, one `make release` of commit d45b1d7
from a fresh clone with an empty `build/`
(record [runs/b5_release_build.rst](runs/b5_release_build.rst)). It gave
SIGNOFF PASS at both levels, and every own check passed in the same run.
The figures are read from its sign-off reports and our own checks. The figures of releases 1.0 and 1.1 stand in their records
(runs L8, T7, B2 and B4). Power and IR figures rest on the SRAM abstracts and
are estimates. The macros have typical-only timing views. The run records are
listed in [runs/index.rst](runs/index.rst).

## Releases

| release | commit | release run | content |
|---|---|---|---|
| 1.0 | 6d4e62c | B2 (`make release`, 3 h 45 min, SIGNOFF PASS at both levels) | tla_lane and tla_top signed off on the restricted list |
| 1.1 | 8793ff4 | B4 (`make release`, 4 h 12 min, SIGNOFF PASS of tla_lane, tla_top and tla_top_stall) | link stall counters `DESC_STALL0` to `DESC_STALL3` as a functional ECO on the routed 1.0 top (`tla_top_stall`), lanes unchanged |
| 1.1.1 | d45b1d7 | B5 (`make release`, 4 h 35 min, SIGNOFF PASS at both levels) | repairs of 1.1: no transfer at the first edge of a reset, the acknowledgement read only with ACK, and a SYN that starts its flow again, also in a late GTP-U packet; the stall counters are in `rtl/` and both levels are built again from synthesis |
| 1.2 | not released | none yet | the 1 GHz grade (`tla_lane_1000`, `tla_top_1000`); the lane gave SIGNOFF PASS in G5, before the late-SYN repair, and passes every check but the record on the present RTL (G6); the top misses setup on the present RTL (G6) |

A release is identified by its commit, because the annotated tags `1.0`, `1.1` and
`1.1.1` live in the working repository and may not travel with a copy. Each
release run built every level as one target from an empty `build/`, with
nothing open under the release bars.

The RTL and bench hold the 1.1 stall counters and the repairs
(`doc/design_review.rst`, rows C11 and H1 to H3). The 1.1 ECO, which added the
counters to the routed 1.0 top, is no longer built: `eco/stall/` (with its
make file `stall.mk`), `flow/eco_stall.tcl`, `flow/mode_timing.tcl`,
`scripts/eco_picture.tcl`, `designs/tla_top_stall.json` and
`signoff/tla_top_stall.toml` build and sign off 1.0 and 1.1 at commit
a1a1176. A later RTL change needs a reason from a report, a review or a
failing test, written in its commit and in `doc/design_review.rst`.

## Build and test

    make ci

CI runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels, the model's unit tests, the self-tests of our own checks, the lane's
flow through global placement, the floorplan check and `signoff run --early`
at both levels.
`make model` runs the Murphi models outside CI.
Keep `build/` as a link to a cache folder when working by hand.

`make signoff` builds both levels to GDS, writes the hand-off views to
`build/handoff/` and reads them back, runs `signoff run` whole on `tla_lane`
and `tla_top`, and runs our own checks on the final netlists
(`make checks-final`). It takes hours and runs outside CI. `make release` adds
`--release` to every sign-off:

    make release THREADS=8 ROUTE_THREADS=14

Under `--release` the command compares the run's figures with
`runs/signoff.csv` and refuses `--record`, so a changed layout first gets a
`make signoff SIGNOFF_FLAGS=--record` run whose figures are committed.

`make grade` builds the 1 GHz grade the same way in `build/tla_lane_1000`
and `build/tla_top_1000`: both levels to GDS, `signoff run` on
`tla_lane_1000` and `tla_top_1000`, the hand-off in `build/handoff_1.2/` and
our own checks. `make grade-release` adds `--release`. Single stages of the
grade run as `make grade-STAGE` (for example `make grade-lane-place`). CI
also runs `--only lock,design` on both levels of the grade and `--early` on
the grade's lane after its global placement.

`THREADS` sets every stage's thread count and `ROUTE_THREADS` (default
`THREADS`) that of the detailed router alone. Keep `THREADS` at 8 to repeat the
recorded runs exactly.

## Tools

The project needs the installed `signoff` command, which is its sign-off. Only
`SIGNOFF PASS` counts as signed off. It also uses Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make,
rumur for `make model` and GNU patch for the 1 GHz grade's copy of the RTL.
The ASAP7 kit and the OpenROAD flow's asap7 platform files are read in place
from `$FLOW_HOME`.

## Known weaknesses

- The event macros' clock gates hang on a net near the root of the top's
  tree, whose arrival fell by 57 ps in the clock tree stage's repairs after
  the gates were placed on it. In M2 `u_evt_ram0` was clocked 108.6 ps
  before the record merge's count flops, and the merge to macro write data
  paths missed by up to 35.42 ps after routing, as in M1 (-0.17 ps); in G4
  the same counts missed into the event staging. These paths are still the
  top's worst in B5 (+4.94 ps at sign-off, after the ECO rounds).
- Release 1.2 is not signed off. Its lane gave SIGNOFF PASS at 1.000 ns in
  run G5 (+34.0 ps), before the late-SYN repair. Run G6, a `make grade` of
  the repaired RTL, was stopped by hand during the top's shift round to
  free memory. Its lane's sign-off had refused `--release --record`; run
  afterwards without flags on G6's database, it passed every check but the
  comparison with G5's record (+7.58 ps). The top missed setup by 57.96 ps
  after the first ECO round, on the record merge's counts into the event
  staging. The tree builder had padded the free-running registers to match
  gated branches whose long wires it estimated too slow, so the staging was
  clocked about 60 ps early once routed. The grade's top now estimates clock
  wires on M7 and pads early gated branches at their gates. In trial E of
  run G7 that took 34 ps off the worst path's skew after the detailed route,
  but the path still missed by 65.03 ps, since its data path (about 900 ps,
  most of it the merge's select and the wire from lane 3's skid to the
  staging) came out 42 ps slower (record `runs/g6_top_1000_clock.rst`).
  A change to the merge is the next step. `tla_top_1000` was built whole
  only on the 1.1 RTL (run G4, -7.11 ps on one merge to staging path).
- In the grade's ingress, a mutant that drops `port_valid` from the skid slot
  gate enable survives, because writing the free slot without a descriptor
  changes nothing that is read. The term only saves clock power (run G2).

- The top's mutant 104 (`tla_apb_slave.sv`, the condition that steps the APB
  request token) survives, as the same change did as 30 and 105 in 1.0 and
  1.1. A readout is issued only when none is outstanding and the token is
  copied with the command, so no output can show the change. The top's draw
  catches 30 of 30 and 19 of 20, and the lane's 30 of 30 and 20 of 20 (CI at
  commit d10b0b9).
- The bench has twelve runs, the most that signoff takes, so the epoch cases
  are phases 10 to 12 of `directed`. Seven one-line mutants of the repairs
  (each AND with a reset, the `high_ack` 0 term, the SYN restart, the ACK
  flag of a duplicate, a new flow that always takes `tcp_ack`) were each
  caught on scratch copies that were not committed. The retransmitted SYN
  and SYN-ACK case of `directed` fails on 1.1 only through the junk
  acknowledgement field of its first SYN, since 1.1 took a retransmitted SYN
  for an old segment, which also leaves the flow as it was.
- A SYN that hits in a late GTP-U packet starts its flow again with an
  epoch that differs from the bearer's, so a true hole right after a new
  connection's late SYN is not reported. On a bearer whose packets carry no
  GTP-U number, a late SYN of the same connection starts the flow again and
  the next segment shows as a hole, without an event. A flow whose highest
  acknowledgement is exactly 0 takes the next one even when it is behind,
  because 0 stands for none (the flow entry has no spare bit). All three are
  in the interface. The bench does not check the first case or a late SYN
  on a bearer without GTP-U numbers (model tests cover both), and the late
  SYN-ACK of `directed` phase 9 ends in the same flow state under either
  rule, so only the generator's model sees its change.
- The random runs take the GTP-U number off a SYN that would both restart
  its flow and report a gap, so they never drive that case (a rule left
  from before the interface settled that the gap is still reported).
- A stage is redone when its inputs' content changes, and a SPEF carries its
  date. A detailed route that writes a byte-identical database therefore
  still redoes the ECO stage after it (run M1, lane).
- The router can stop an ECO round with DRT-1231 at a pin of a net that no
  change touched (runs L8 and T6). The lane's round then routes every net
  again, and the top's incremental rounds take the named net's wires off and
  start again. In T6 that retry took as long as the first detailed route
  (1 h 34 min, or 35 min in B2 with the router on 14 threads).
- The static IR analysis treats each lane as one node tied to all its supply
  pin pieces, which spreads a lane's current where the top's grid is strongest.
  The lane's own sign-off covers the drop inside it (0.23% in run M1), and
  the two together stay within 3%.
- The top's last ECO round places its delay cells from the second round's
  extraction and has no pass after its own reroute, since that pass would start
  from rewritten wires. Its margins (3 ps, 12 ps on input-port paths) held in
  T7 with +2.24 ps left at FF.
- The three ECO scripts at the top repeat the same view, parasitic and SDC
  reads, because moving them into the shared file would rerun every ECO round
  of both levels.
- A full build takes 3 h 45 min with the router on 14 threads (B2). That the
  router's thread count leaves its result unchanged rests on how it batches its
  work, on the lane's routed database (byte-identical on 14 and 3 threads) and
  on the top's figures. The top's databases were not compared byte for byte
  across counts. The other stages repeat exactly only at `THREADS=8`.
