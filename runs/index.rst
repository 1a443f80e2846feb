Runs
====

Each row is one run of the flow that decided something.
Slack is setup at SS in the func mode and hold at the corner named, in ps,
from the flow's own timer unless the row says sign-off.
Cell area is standard cells without taps and fill, in um2.
A dash means that the stage was not reached.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 12 8 10 8 8 6 10 10

   * - run
     - date
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area
     - record
   * - S1
     - 2026-12-22
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 2133 (lane), 2707 (top)
     - :doc:`s1_first_synthesis`
   * - P1
     - 2026-12-22
     - tla_lane
     - placement
     - +124.9
     - 0
     - +5.4 (SS)
     - 
     - 
     - 2448
     - :doc:`p1_lane_placement`
   * - P2
     - 2026-12-22
     - tla_top
     - placement
     - -1470.0
     - -928,749
     - 
     - 
     - 
     - 3443
     - :doc:`p2_top_regions`
   * - P3
     - 2026-12-22
     - tla_top
     - placement
     - -1590
     - -932,100
     - 
     - 
     - 
     - 
     - :doc:`p2_top_regions`
   * - P4
     - 2026-12-22
     - tla_top
     - placement
     - +85.6
     - 0
     - +5.4 (SS)
     - 
     - 
     - 
     - :doc:`p2_top_regions`
   * - L1
     - 2026-12-22
     - tla_lane
     - clock tree
     - +1.8
     - 0
     - -12.0 (FF)
     - 
     - 
     - 
     - :doc:`l1_lane_route`
   * - L2
     - 2026-12-22
     - tla_lane
     - global route
     - +22.0
     - 0
     - +8.0 (FF)
     - 0
     - 
     - 
     - :doc:`l1_lane_route`
   * - L3
     - 2026-12-22
     - tla_lane
     - detailed route
     - +37.2
     - 0
     - -0.3 (FF)
     - 0
     - 0
     - 
     - :doc:`l1_lane_route`
   * - L4
     - 2026-12-22
     - tla_lane
     - ECO on the routed database
     - +37.7
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 
     - :doc:`l4_lane_signoff`
   * - L5
     - 2026-12-22
     - tla_lane
     - sign-off (whole run)
     - +37.7
     - 0
     - +7.5 (FF)
     - 
     - 0
     - 2630
     - :doc:`l4_lane_signoff`
   * - L6
     - 2026-12-22
     - tla_lane
     - sign-off (whole run), SIGNOFF PASS
     - +35.4
     - 0
     - +7.5 (FF)
     - 
     - 0
     - 2651
     - :doc:`l6_lane_signoff_pass`
   * - T1
     - 2026-12-22
     - tla_top
     - detailed route, first ECO
     - -243.3
     - -243
     - +0.6 (FF)
     - 0
     - 0
     - 
     - :doc:`t1_top_route`
   * - T2
     - 2026-12-22
     - tla_top
     - sign-off (whole run), SIGNOFF FAIL
     - +7.6
     - 0
     - +0.6 (FF)
     - 
     - 0
     - 2979
     - :doc:`t1_top_route`
   * - T3
     - 2026-12-22
     - tla_top
     - sign-off (whole run, make-built database), SIGNOFF FAIL
     - +34.4
     - 0
     - -0.03 (FF)
     - 0
     - 0
     - 2990
     - :doc:`t1_top_route`
   * - L7
     - 2026-12-22
     - tla_lane
     - sign-off (whole run, rebuilt by make on a new machine), SIGNOFF PASS
     - +35.4
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 2651
     - :doc:`t4_top_second_eco`
   * - T4
     - 2026-12-22
     - tla_top
     - sign-off (whole run, second ECO round), SIGNOFF FAIL
     - +33.8
     - 0
     - -1.19 (FF)
     - 0
     - 0
     - 2995
     - :doc:`t4_top_second_eco`
   * - I1
     - 2026-12-23
     - tla_top
     - static IR breakdown of T4 and grid study on its placement
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`i1_top_ir_study`
   * - E1
     - 2026-12-23
     - tla_top
     - ECO round timing against sign-off on the T4 database
     - +33.9
     - 
     - -1.19 (FF)
     - 
     - 
     - 
     - :doc:`e1_eco_timing`
   * - E2
     - 2026-12-23
     - tla_top
     - diagnosis of the T4 slew miss on one crossbar select net
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`e2_slew_net`
   * - L8
     - 2026-12-23
     - tla_lane
     - sign-off (whole run, closure changes), SIGNOFF PASS
     - +5.5
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 2684
     - :doc:`l8_lane_closure`
   * - T5
     - 2026-12-23
     - tla_top
     - global route (rebuild at closure)
     - +11.0
     - 
     - +2.0 (FF)
     - 0
     - 
     - 
     - :doc:`t5_top_rebuild`
   * - T6
     - 2026-12-23
     - tla_top
     - sign-off (whole run, rebuild at closure); IR and slew pass, hold at FF and clock slew at TT open
     - +16.2 (sign-off)
     - 0
     - -0.455 (FF, sign-off)
     - 0
     - 0
     - 4353
     - :doc:`t6_top_closure`
   * - T7
     - 2026-12-23
     - tla_top
     - sign-off (whole run, last ECO round), SIGNOFF PASS
     - +16.8 (sign-off)
     - 0
     - +2.24 (FF, sign-off)
     - 0
     - 0
     - 4355
     - :doc:`t7_top_last_eco`
   * - B1
     - 2026-12-23
     - both
     - release build from an empty folder: lane SIGNOFF PASS under the release bars; top to its first ECO round (stopped)
     - +5.5 (lane, sign-off); +22.92 (top, detailed route)
     - 0
     - +6.9 (lane, sign-off); -0.53 (top, FF, detailed route)
     - 0
     - 0
     - 
     - :doc:`b1_release_build`
   * - B2
     - 2026-12-24
     - both
     - release build 1.0 (commit 6d4e62c, router on 14 threads) from an empty folder: SIGNOFF PASS at both levels under the release bars, hand-off and checks pass, 3 h 45 min
     - +5.5 (lane, sign-off); +16.8 (top, sign-off)
     - 0
     - +6.9 (lane, sign-off); +2.24 (top, FF, sign-off)
     - 0
     - 0
     - 2684 (lane), 4355 (top)
     - :doc:`b2_release_build`
   * - R1
     - 2026-12-24
     - top
     - release 1.1 ECO on B2's routed top: patch proved, 140 registers and 817 cells placed; detailed route stopped at about 2,250 markers (cells packed beside the APB registers)
     - 
     - 
     - 
     - 
     - about 2250
     - 
     - :doc:`r1_stall_eco`
   * - R2
     - 2026-12-24
     - top (1.1)
     - release 1.1 ECO with the new cells spread: routed with 0 markers, SIGNOFF PASS of tla_top_stall (build cache, not a release run)
     - +15.5 (sign-off)
     - 0
     - +1.14 (FF, sign-off)
     - 0
     - 0
     - 4482
     - :doc:`r2_stall_eco`
   * - B3
     - 2026-12-25
     - both and 1.1
     - first release run of 1.1 (commit 5c20db4) from an empty folder: SIGNOFF PASS of tla_lane, tla_top and tla_top_stall under the release bars, hand-off and checks pass, but make stopped the ECO in its first phase on a missing rule (fixed in 38631c1), so it is no release
     - +5.5 (lane); +16.8 (1.0 top); +15.5 (1.1 top), all sign-off
     - 0
     - +6.9 (lane); +2.24 (1.0 top, FF); +1.14 (1.1 top, FF), all sign-off
     - 0
     - 0
     - 2684 (lane), 4355 (1.0 top), 4482 (1.1 top)
     - :doc:`b3_release_build`
   * - B4
     - 2026-12-25
     - both and 1.1
     - release run of 1.1 (commit 8793ff4) from an empty folder, 4 h 12 min as one target: SIGNOFF PASS of tla_lane, tla_top and tla_top_stall under the release bars, records equal, hand-off and own checks pass; release 1.1
     - +5.5 (lane); +16.8 (1.0 top); +15.5 (1.1 top), all sign-off
     - 0
     - +6.9 (lane); +2.24 (1.0 top, FF); +1.14 (1.1 top, FF), all sign-off
     - 0
     - 0
     - 2684 (lane), 4355 (1.0 top), 4482 (1.1 top)
     - :doc:`b4_release_build`
   * - G1
     - 2026-12-25
     - both, at 1.000 ns
     - static timing of L8 and B4's 1.1 top against the 1 GHz grade's SDCs (trial)
     - -96.7 (lane, ``rec_ready`` at 450 ps); -95.6 (top, skid gate enables)
     - 
     - not run
     - 
     - 
     - 2684 (lane), 4482 (1.1 top)
     - :doc:`g1_grade_trial`
   * - G2
     - 2026-12-25
     - both, 1 GHz grade
     - placement (top on L8's lane views)
     - +79.4 (lane); +26.6 (top)
     - 0
     - +5.37 (lane, SS); +5.35 (top, SS)
     - 
     - 
     - 2440 (lane), 4394 (top)
     - :doc:`g2_grade_placement`
   * - G3
     - 2026-12-25
     - tla_lane_1000
     - sign-off (FAIL on electrical, 47 SE pins over the slew limit)
     - +1.24 (sign-off)
     - 0
     - +7.62 (FF, sign-off)
     - 0
     - 0
     - 2697
     - :doc:`g3_lane_1000`
   * - G4
     - 2026-12-25
     - tla_top_1000
     - finish (judgement run on the lane views of G3's second pass)
     - -7.11 (one merge to staging path)
     - -7.11
     - +2.80 (FF)
     - 0
     - 0
     - 4992
     - :doc:`g4_top_1000`
   * - M1
     - 2026-12-25
     - tla_lane
     - sign-off (SIGNOFF PASS)
     - +23.12
     - 0
     - +6.79 (FF)
     - 0
     - 0
     - 2696
     - :doc:`m1_repaired_build`
   * - M1
     - 2026-12-26
     - tla_top
     - sign-off (SIGNOFF PASS, after the setup ECO stage)
     - +18.44 (-0.17 before the swap)
     - 0
     - +2.63 (FF)
     - 0
     - 0
     - 4485
     - :doc:`m1_repaired_build`
   * - G5
     - 2026-12-26
     - tla_lane_1000
     - sign-off (SIGNOFF PASS)
     - +34.00
     - 0
     - +5.87 (FF)
     - 0
     - 0
     - 2729
     - :doc:`g5_lane_1000_repaired`
   * - M2
     - 2026-12-26
     - tla_lane
     - sign-off (SIGNOFF PASS), one make signoff run
     - +46.72
     - 0
     - +7.25 (FF)
     - 0
     - 0
     - 2683
     - :doc:`m2_signoff_run`
   * - M2
     - 2026-12-26
     - tla_top
     - sign-off (FAIL: setup on one input path; flat timing at SS)
     - -2.34
     - -3.90
     - +3.09 (FF)
     - 0
     - 0
     - 4483
     - :doc:`m2_signoff_run`
   * - G6
     - 2026-12-26
     - tla_lane_1000
     - finish (the sign-off refused ``--release --record``)
     - +7.58
     - 0
     - +6.94 (FF)
     - 0
     - 0
     - 2720
     - :doc:`g6_top_1000_clock`
   * - G6
     - 2026-12-26
     - tla_top_1000
     - first ECO round (stopped in the shift round)
     - -57.96
     - -435.99
     - +0.09 (FF)
     - 0
     - 0
     - 4997
     - :doc:`g6_top_1000_clock`
   * - G7
     - 2026-12-26
     - tla_top_1000
     - detailed route (trial E on G6's placement)
     - -65.03
     - -681.24
     - -11.63 (FF)
     - 0
     - 0
     - 4932
     - :doc:`g6_top_1000_clock`
   * - M3
     - 2026-12-26
     - tla_lane
     - sign-off (SIGNOFF PASS), one make signoff run
     - +46.72
     - 0
     - +7.25 (FF)
     - 0
     - 0
     - 2683
     - :doc:`m3_signoff_run`
   * - M3
     - 2026-12-26
     - tla_top
     - sign-off (FAIL on a pending row alone; SIGNOFF PASS when run again on the same databases without it)
     - +4.94
     - 0
     - +3.09 (FF)
     - 0
     - 0
     - 4483
     - :doc:`m3_signoff_run`
   * - B5
     - 2026-12-26
     - tla_lane
     - sign-off (SIGNOFF PASS), release run of 1.1.1
     - +46.72
     - 0
     - +7.25 (FF)
     - 0
     - 0
     - 2683
     - :doc:`b5_release_build`
   * - B5
     - 2026-12-26
     - tla_top
     - sign-off (SIGNOFF PASS), release run of 1.1.1
     - +4.94
     - 0
     - +3.09 (FF)
     - 0
     - 0
     - 4483
     - :doc:`b5_release_build`
