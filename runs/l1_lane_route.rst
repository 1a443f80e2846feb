L1 to L3: clock tree and routing of tla_lane
============================================

The lane went from its placed database (P1) through the clock tree, global
routing and detailed routing with flow/cts.tcl and flow/route.tcl.
Slack is the flow's own, setup at SS and hold at FF, with two corners loaded.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
     - cells
     - hold buffers
     - overflow
     - DRC
   * - L1
     - clock tree and repair
     - +1.8
     - -12.0
     - -298
     - 15,713
     - 467 (1.8% of area)
     -
     -
   * - L2
     - global route and repair
     - +22.0
     - +8.0
     - 0
     - 16,038
     - 779 (3.0%)
     - 0
     -
   * - L3
     - detailed route
     - +37.2
     - -0.3
     - -0.3
     - 16,038
     - 779 (3.0%)
     - 0
     - 0

The clock tree is built with the macros' clock pins taken off before and hung
on the register tree after, and with clock wires estimated on M5.
Its latency spreads from 142 to 341 ps at the registers (198 ps of skew), the
spread between the clock-gated branches and the free ones.

.. code-block:: text

   min 142.37 network latency cl_bentry[31]$_DFF_P_/CLK
   max 340.78 network latency u_record_fifo.g_slot[12].record[41]$_DFF_P_/CLK

The detailed route ended with no marker and no antenna violation, but one
hold endpoint at FF misses by 0.27 ps, which the scripted ECO stage on the
routed database is meant to repair.

.. image:: img/tla_lane_route.png

Not run yet at this point: the sign-off command's whole run, IR drop.
