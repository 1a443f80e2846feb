L6: tla_lane signed off
=======================

The first whole run of the lane (L5) left static IR drop, one slew pin and
seven ports without a buffer open.
Three changes went into the flow, and the lane was rebuilt from its placed
database.

- The memories' clock buffers stand in the nearest row straight out from
  their clock pins, apart from each other. Three of them had ended up in one
  corner at the north edge, which was the peak of the drop.
- ``buffer_ports`` puts a BUFx4 between every data port and the logic
  (181 inputs and 134 outputs), in the clock tree stage.
- The ECO on the routed database runs ``repair_design`` ahead of hold
  repair, and routes again the nets that carried router markers.

The whole run (``signoff run signoff/tla_lane.toml --record``) then ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS tla_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - L5
     - L6
     - limit
   * - setup slack at SS (func)
     - +37.7 ps
     - +35.4 ps
     - 0
   * - hold slack at FF (func and shift)
     - +7.5 ps
     - +7.5 ps
     - 0
   * - static IR drop, VDD and VSS
     - 0.77%, 0.87%
     - 0.40%, 0.44%
     - 0.75%
   * - worst slew
     - 394 ps (one pin over)
     - 310 ps
     - 320 ps
   * - ports without a buffer
     - 7
     - 0
     - 0
   * - clock skew and port skew at SS
     - 47 ps
     - 41 ps, 20 ps
     - port skew 56 ps
   * - hold buffers
     - 3.4% of cell area
     - 2.9%
     - under 8%
   * - cells, cell area
     - 16,130, 2630 um2
     - 16,337, 2651 um2
     -
   * - power in the workload (TT)
     - 58.5 mW
     - 58.6 mW, 51.8 mW of it in the macros
     -

The drop now peaks at a memory clock buffer in the middle of the lane
(26.0 um, 31.1 um) instead of the north edge.
Power and IR drop rest on the macros' power model of 1.5 mW each and on
typical-only timing views of the memories, so they are estimates.
The project's own checks on the final netlist (``build/tla_lane/6_final.v``)
passed as well: scan shift through the four chains of 957 flops, hold
buffers 2.9% of cell area, SLVT 14 of 16,337 cells, and no off-list cell.
