T1 and T2: clock tree, routing and first whole sign-off of tla_top
==================================================================

The placed top (P4) went through the clock tree, global and detailed routing
against the lane's views of run L6.

Clock tree
----------

One tree over both regions crossed the lane column at every level and gave
370 ps of skew at the registers, since no top wire can cross a lane from west
to east.
flow/cts.tcl now gives the west and east regions a root buffer each, the east
one at the east end of the channel that the clock port faces.
The lanes' clock pins hang on a trunk buffer of their own beside the clock
port, and each lane's insertion delay comes from its Liberty view
(``max_clock_tree_path``, 260 ps at SS).
The stage's own lines, from the rebuild with the lane's final views:

.. code-block:: text

   clock tree: 1571 sinks on the west root
   clock tree: 140 sinks on the east root
   clock tree: registers at 434.5 ps, lanes 7.0 ps later
   clock tree: u_lane0 clocked at 450.8 ps, registers at 434.5 ps
   clock tree: u_lane2 clocked at 431.9 ps, registers at 434.5 ps

Global route (R9, R10)
----------------------

The first global route of the top had no overflow, with the lanes blocked to
M6 and the top's wires on M2 to M7.
The dispatch region west of the lanes is the most crowded part of the die,
most at the height of u_lane1 and u_lane2, where the four skid heads and the
readout buses meet, but no edge of it overflows.
This covers design review finding R9 (the west region at 43.2 um) and, with
the floorplan check's channel widths (6.48 um between lanes, 8.64 um south),
R10.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              636385         75518           11.87%             0 /  0 /  0
   M3              807404        188202           23.31%             0 /  0 /  0
   M4              611825         48809            7.98%             0 /  0 /  0
   M5              609195        114496           18.79%             0 /  0 /  0
   M6              399146          6401            1.60%             0 /  0 /  0
   M7              400819         36885            9.20%             0 /  0 /  0
   first global route overflow 0 (H 0, V 0)

.. image:: img/tla_top_congestion.png
   :width: 300

The flow SDC leaves scan_en and test_mode free, so the flow's timer also saw
scan_en to scan_out and test_mode into the pclk domain as one-cycle paths.
No sign-off mode has them, and at the top they miss by up to 5 ns.
They took the setup repair's effort, so setup is now repaired once more with
both held at 0, and the gate before detailed routing reads functional setup.

Detailed route and the ECO
--------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - functional setup at SS
     - hold at FF
     - router markers
   * - global route
     - +11.5 ps
     - +2.2 ps
     - 
   * - detailed route
     - +1.6 ps
     - -5.0 ps
     - 2 shorts on M6 at u_lane1's west edge
   * - ECO, first version (T1)
     - -243.3 ps
     - +0.6 ps
     - 0
   * - ECO with delay cells barred from slew repair (T2)
     - +0.2 ps
     - +0.6 ps
     - 0

The two shorts were wires of req_data[382] that ended 43 nm inside
u_lane1's M6 obstruction. The ECO routes again every net that carried a
marker, and that cleared them.
The first ECO then broke setup on one path:

.. code-block:: text

   1   38.18  744.44  256.26 1411.25 ^ wire3938/Y (HB1xp67_ASAP7_75t_L)
                 792.14  105.71 1516.96 ^ u_evt_count.taken$_SDFF_PN0_/D (SDFHx2_ASAP7_75t_R)
                               -243.31   slack (VIOLATED)

New nets have no extracted parasitics in the ECO, so repair_design sized its
buffer by wire load (EST-0027) and picked a delay cell for a 38 fF wire.
The delay cells are now barred while repair_design runs and freed for hold
repair.
The same change turned two BUFx24 on the lane's scan_en tree into BUFx16f,
so the lane was signed off again on the new database (run table, L6).

First whole sign-off of the top (T2)
------------------------------------

The finish stage filled the T2 database and wrote its GDS with the lane's,
and the sign-off command ran whole on it.
That database was routed before the lane's final views existed (their
difference is two buffer sizes on the lane's scan_en tree), so its run was
made outside make, with a configuration that differs from
``signoff/tla_top.toml`` only in the paths of the database and GDS.
Its figures were not recorded, because the database that make builds (routed
again with the final views, at +30.2 ps of functional setup after the
detailed route) is a different one.

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_evt_count.taken$_SDFF_PN0_/D 0.3808 ns (at most 0.32)
   fail removal/shift/SS: -0.041967 ns (at least 0), presetn to u_apb_clk_rst_sync.stage2$_DFF_PN0_/RESETN; 4 of 4 endpoints miss
   fail drop/VDD: 5.6971 % (at most 2.25), 39.9 mV at u_lane2 (108.864, 187.197)
   fail drop/VSS: 4.813 % (at most 2.25), 33.7 mV at u_lane3 (108.864, 260.253)
   fail slew/func/TT: 69.159 ps (at most 60), u_rec_merge.g_lane[2].entry_data[63]$_DFF_P_/CLK; 9 of 4316 pins over
   SIGNOFF FAIL tla_top (not signed off): 23 passed; failed: structure, crossings, ir, slack, clocks, electrical, record

Structure and crossings failed because the configuration did not yet list
the 21 unread APB inputs (byte offset, ``apb_penable`` and write data above
bit 13) or the crossings of the APB handshake and the resets.
With those entries, ``--only structure,crossings`` on the same database
passes both.
The other misses stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack at SS, func
     - +7.6 ps
     - 0
   * - hold slack at FF, func
     - +0.6 ps
     - 0
   * - setup slack at SS, shift
     - +6.82 ns
     - 0
   * - removal in shift (presetn)
     - -42 ps at SS
     - 0
   * - static IR drop, VDD and VSS
     - 5.70%, 4.81%
     - 2.25%
   * - clock skew, port skew, latency at SS
     - 59 ps, 24 ps, 362 ps
     -
   * - power in the workload (TT), lanes included
     - 253 mW, of which 243 mW in the macros and lanes
     -
   * - wire length, vias, router violations
     - 269,930 um, 221,625, 0
     -
   * - DRC beyond stock blocks, LVS, levels
     - pass
     -

The power and IR figures rest on the macros' power models and typical-only
views, so they are estimates.
The project's own checks on the T2 netlists: budgets pass (hold buffers 2.4%
of cell area, SLVT 186 of 17,883 cells, no off-list cell), flat timing with
each lane's SPEF passes at FF (hold +0.59 ps, setup +243 ps) and fails at SS
by 8.9 ps on one path from ``desc3_data[5]``, whose input delay the flat run
takes from the mean arrival of all registers, lanes included.
The scan shift simulation of the top was not run on the final netlist this
time.

Whole sign-off of the make-built top (T3)
-----------------------------------------

``make top-finish`` then rebuilt the top from its floorplan against the
lane's final views (0 overflow, 0 router markers, functional setup +30.5 ps
and hold -0.03 ps in the flow's timer after the ECO), and
``signoff run signoff/tla_top.toml --record`` ran whole on it, with the
configuration's new lists.

.. code-block:: text

   fail slew/func/SS: 27 pins over; worst _19836_/B1 0.3382 ns (at most 0.32)
   fail hold/func/FF: -3.4e-05 ns (at least 0), u_ingress1.port_data[65]$_DFF_P_/QN to u_ingress1.entry_data[65]$_DFF_P_/D; 1 of 9496 endpoints miss
   fail removal/shift/SS: -0.029836 ns (at least 0), presetn to u_apb_clk_rst_sync.stage2$_DFF_PN0_/RESETN; 4 of 4 endpoints miss
   fail slew/func/TT: 76.856 ps (at most 60), u_evt_buffer.g_stage[1].data[39]$_DFF_P_/CLK; 63 of 4316 pins over
   SIGNOFF FAIL tla_top (not signed off): 25 passed; failed: slack, electrical, record; open: ir, clocks

Setup at SS is +34.4 ps, clock skew 83 ps and port skew 36 ps, and
structure, crossings, DRC, LVS and levels pass.
Slack and electrical failed only because ``signoff/pending`` still held the
rows of T2, and record because of a T2 row; the pending list now gives the
T3 misses, and T3's figures are recorded in ``runs/signoff.csv``.
Flat timing on the T3 netlists with each lane's SPEF passes at SS (setup
+22.6 ps, hold +24.2 ps) and fails at FF by the same 0.03 ps of hold on
u_ingress1.entry_data[65] (setup +267.7 ps), and the scan shift simulation of the top passes
through all 21 chains (19,622 flops, lanes included).
