T6: tla_top rebuilt at closure, routed and signed off
====================================================

This run carries run T5 (global route of the rebuilt top) through detailed
routing, both ECO rounds, the final extraction and the top's whole sign-off.
The design is the one of T5: ``SKID_DEPTH`` 4, gated event macro clocks, the
lane of run L8 with its supply pins drawn as the pieces of its M6 straps, and
the power-only M7 grid over the lanes (run I1).

Detailed route
--------------

The router ended with 0 markers after 12 iterations and 1 h 29 min on
8 threads:

.. code-block:: text

   violations by iteration: 11245 2165 1609 131 9 3 3 2 2 2 2 0
   [INFO DRT-0267] cpu time = 10:35:29, elapsed time = 01:28:38, peak = 18731.29 (MB)
   functional worst slack setup SS 22.92 hold FF -0.53

The violations of the first iterations were on M2 and M3 (end-of-line
keep-out, spacing and shorts), in the crowded middle of the west region,
which the congestion map of T5 shows. The grid over the lanes took no part
in them, since the lanes' obstructions already cover M1 to M6.

First ECO round: two stops
--------------------------

The first attempt stopped at legalization:

.. code-block:: text

   slew split: net scan_en_tile1_net_552821, 150 loads on BUFx24_ASAP7_75t_SL, in 5 groups
   [WARNING DPL-0006] Site aligned check failed (1).
    scan_en_tile1_552821
   [ERROR DPL-0033] detailed placement checks failed.

The slew split (run E2) moves the net's own driver to the middle of its first
group and clones it for the others. The driver kept its master, and the
round locked every cell whose master had not changed, so the moved driver
stayed locked off the site grid. The lock now also compares the place, so a
moved cell is legalized with the new ones.

The second attempt stopped in the router, as the lane's round had in run L8:

.. code-block:: text

   [ERROR DRT-1231] Pin u_evt_count.count\[28\]$_SDFFE_PN0P_/SE does not have access point

The flop had not moved, and its SE net (``scan_en_tile1_net_832849``) was not
touched by the repair, which is the same stop as in the lane. The round now
catches this stop, takes the wires off the net named as well, and starts the
router again, at most six times. The first retry routed, but it began from
11,482 violations, as many as the first detailed route, and took 1 h 34 min,
so in effect every net was routed again, as in the lane's round.

.. code-block:: text

   eco: before, setup SS -4915.01 ps, hold FF -5.29 ps
   eco: router stopped, DRT-1231 at u_evt_count.count\[28\]$_SDFFE_PN0P_/SE (no access point)
   eco: net scan_en_tile1_net_832849 routed again, attempt 2
   violations by iteration: 11482 2239 1612 122 9 2 2 2 2 2 2 2 2 2 0
   functional worst slack setup SS 16.04 hold FF 0.70
   hold buffers 1324, 3.1% of cell area
   nets split for slew 1

The setup figure before the round is the flow SDC's path from ``scan_en`` to
``scan_out[20]``, which the flow leaves free, as in T5.

Second ECO round, shift mode
----------------------------

The shift round did not stop in the router and routed 59 nets
incrementally:

.. code-block:: text

   before: min slack SS -59.32 FF -47.21, removal at the synchronizers -59.32, endpoints below 0: 4, slew violators 71
   after: min slack SS 10.16 FF -0.45, removal at the synchronizers 59.90, endpoints below 0: 1, slew violators 0
   clock nets over 60 ps at TT: before 2, after 2 (3 driver changes)
   nets split for slew 2

The 71 slew violators were the scan enable's tile nets, two of which it
split. One shift path stays 0.45 ps short at FF after the round's own
extraction, from ``u_ingress0.entry_data[283]`` to the SI pin of
``u_ingress0.port_data[101]``. The capturing leaf of the port register's gated
clock (``clkbuf_4_13_0_u_ingress0.port_clk``) arrives 48.6 ps after the
launching one. The round puts a delay cell only on endpoints that are short
before its reroute, and this one was not, which is the same pattern as the
-1.19 ps of run T4. Two leaf nets of the event buffer's gated clock stay over
the clock slew limit of 60 ps at TT after their drivers were sized up.

Sign-off
--------

``signoff run signoff/tla_top.toml -j 12 --record`` on the final database:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
         fail pending/slew/func/SS: nothing fails under the pending row tla_top:electrical:slew/func/SS: remove the row
   OPEN  slack        43 of 45 items passed
         fail hold/func/FF: -0.000455 ns (at least 0), u_ingress0.entry_data[283]$_DFF_P_/QN to u_ingress0.port_data[101]$_DFF_P_/SI; 1 of 14206 endpoints miss
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 74.038 ps (at most 60), evt_data[52]$_DFF_P_/CLK; 22 of 6664 pins over
   FAIL  ir           2 of 4 items passed
         fail pending/drop/VDD: nothing fails under the pending row tla_top:ir:drop/VDD: remove the row
   PASS  drc          3 of 3 items passed, 1431 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL tla_top (not signed off): 25 passed; failed: ir, clocks, electrical; open: slack

Slew and static IR drop now pass, and their pending rows of run T4 were
removed, which is all that the electrical and ir failures say. What stays
open is hold at FF by 0.455 ps on one scan endpoint and clock slew at TT on
22 pins of the event buffer's gated output clock, listed in
``signoff/pending`` with their figures.

With the new pending list, ``signoff run signoff/tla_top.toml --only
electrical,ir,clocks,slack`` on the same database (its own ``--out``) gives
electrical and ir PASS and slack and clocks OPEN. The whole run was not
repeated.

.. list-table::
   :header-rows: 1

   * - figure
     - T4
     - T6
     - limit
   * - static IR drop, VDD
     - 5.70% (39.9 mV)
     - 0.71% (4.95 mV)
     - 2.25%
   * - static IR drop, VSS
     - 4.81% (33.7 mV)
     - 0.69% (4.80 mV)
     - 2.25%
   * - power in the workload, at TT (estimate)
     - 253.2 mW (macros 243.4)
     - 145.3 mW (macros 134.4)
     - 
   * - worst slew
     - 347 ps at FF, net3938
     - within the limit
     - 320 ps
   * - setup at SS, func
     - +33.8 ps
     - +16.2 ps
     - 0
   * - hold at FF
     - -1.19 ps
     - -0.455 ps
     - 0
   * - clock slew at TT
     - 58.6 ps
     - 74.0 ps
     - 60 ps
   * - clock skew, port skew
     - 98 ps, 36 ps
     - 93 ps, 33 ps
     - 
   * - die area
     - 59,234 um2
     - 59,336 um2
     - goal 59,830 um2
   * - placed cells of the top
     - 17,968
     - 24,428
     - 
   * - router and DRC violations
     - 0, 0
     - 0, 0
     - 

The drop was broken down again from the run's own files
(``make ir-breakdown``). The worst VDD point is no longer a lane but a clock
buffer of the top's own tree in the west region, and most of its drop lies in
the cell rails:

.. code-block:: text

   VDD: 4.95 mV (0.71% of 0.7 V) at delaybuf_39_clk (42.066, 154.71), 231 edges from a source
     M9 0.00   V8 0.08   M8 0.47   V7 0.07   M7 0.05   V6 0.04   M6 0.21   V5 0.05
     M5 0.21   V4 0.07   V3 0.10   V2 0.07   M2 0.23   V1 0.93   M1 1.92   rest 0.45 (mV)
   VSS: 4.80 mV (0.69% of 0.7 V) at block_clock_trunk3831 (2.7, 154.98), 176 edges from a source
     M9 0.22   V8 0.12   M8 1.14   V7 0.10   M7 0.19   V6 0.04   M6 0.13   V5 0.05
     M5 0.23   V4 0.09   V3 0.13   V2 0.09   M2 1.08   V1 0.07   M1 0.44   rest 0.69 (mV)
   ir_breakdown: VSS: the path accounts for 4.11 of 4.80 mV

The script fails the VSS breakdown, because 14.3% of the drop is left
unassigned and it accepts at most 10%, so the VSS lines are given only as
what the script printed. Its worst point is the clock trunk buffer at the
west edge, beside the clock pin, with the largest parts in M8 and in the M2
rails.

The power and IR figures rest on the SRAM abstracts and the lanes' own
power of run L8 (32.53 mW each), so they are estimates.

The project's own checks on the final netlists (``make checks`` with the
final netlists and SPEFs):

.. code-block:: text

   PASS scan shift of tla_lane: 4 chains, 3837 flops
   PASS scan shift of tla_top: 21 chains, 22006 flops
   XCHECK PASS tla_top: 732 clk and 81 pclk samples, no unknown control output
   FAIL flat timing at SS: hold wns -0.66 ps
   FAIL flat timing at FF: hold wns -0.45 ps
   hold buffers       1343      137.07    3.15%  under 8% of area  PASS
   PASS budgets of tla_top

At FF the flat miss is the endpoint that sign-off gives. At SS it is the
port ``scan_in[17]`` through its input buffer into
``u_ingress0.entry_data[588]/SI``. Timed flat, the port budget's mean clock
arrival takes in the lanes' registers, and its reference pin becomes a lane
flop at 358.9 ps, while the capturing flop sits on a gated ingress leaf at
432.6 ps. Sign-off, which times the lanes by their views, passes hold at SS
(+8.4 ps). Both stand in ``signoff/pending``.

.. image:: img/tla_top_route_t6.png

Not done in this run
--------------------

The last misses need one more scripted ECO step on this database: a delay
cell on each endpoint still short after the second round's own extraction,
and leaves of the event buffer's output clock built for the 60 ps clock slew
limit. Neither was written or run. ``make signoff`` was not run end to end.
The lane's ECO script gained the place comparison and the DRT-1231 retry
after run L8. Its round was run again on the L8 database with the place
comparison and gave a byte-identical database, and the retry only acts on a
stop that the lane's round did not meet.
