I1: static IR of the top, breakdown and grid study
==================================================

Run T4 failed static IR at the top with 5.70% on VDD and 4.81% on VSS against
the specification's 2.25% per rail, and the worst points were exactly the
lanes' centres.
We broke the drop down with ``make ir-breakdown`` (``scripts/ir_breakdown.py``)
on the sign-off run's own files, then repeated the sign-off analysis (its
script, ohms, bump sources and power per instance) on the placement of T4
with the signal wires removed, the grid rebuilt and only the lane pins and
lane power changed.
With the grid of T4 and whole-strap pins at 58.6 mW the study gives exactly
the sign-off figures, which checks the method.

Breakdown of run T4
-------------------

The script takes the least-drop path from the bump sources to the worst
terminal. Via edges get an even share of their array's cuts, since the files
do not say how the solver merged them, so a small part stays unassigned.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - part of the path
     - VDD, mV
     - VSS, mV
   * - M9
     - 0.99
     - 0.89
   * - V8
     - 0.75
     - 0.84
   * - M8
     - 8.21
     - 10.82
   * - V7
     - 0.37
     - 0.40
   * - M7
     - 7.61
     - 3.62
   * - V6
     - 1.04
     - 1.16
   * - M6 lane pin, from its middle to the first M7 strap
     - 18.51
     - 13.05
   * - not assigned
     - 2.39
     - 2.92
   * - drop at the worst point
     - 39.88 (5.70%) at ``u_lane2``
     - 33.69 (4.81%) at ``u_lane3``

The analysis makes one terminal node for each lane and links it at 1 mOhm to
the middle of each pin shape, and the lane's pins were its whole M6 straps.
So each lane's 84 mA per rail entered the grid at its strap middles, on the
lane's centre line, and ran sideways along 0.288 um of M6. The current file
over ``u_lane1`` shows it: 1.5, 25.7, 56.3 and 1.0 mA over the four quarters
of the lane's width from west to east, up to 4.6 mA at one via node.

Cause and fix
-------------

Three changes follow from the table. The lane's macro clocks are gated (lane
power from 58.6 to about 42 mW). The lane's abstract draws its supply pins as
the pieces of its M6 straps between its V5 vias (336 per rail), where its
current rises into M6. The top's M7 over the lanes becomes power only, 0.544
um straps on a 1.28 um pitch with full V6 arrays onto the pin pieces, and M8
takes 2 um straps on a 6 um pitch. M9 and the bump lattice are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 28 28

   * - top grid
     - lane pins
     - lane power
     - VDD
     - VSS
   * - T4
     - whole straps
     - 58.6 mW
     - 39.9 mV (5.70%), ``u_lane2``
     - 33.7 mV (4.81%), ``u_lane3``
   * - T4
     - whole straps
     - 42 mW
     - 28.6 mV (4.09%), ``u_lane2``
     - 24.2 mV (3.45%), ``u_lane3``
   * - T4
     - pieces
     - 58.6 mW
     - 7.3 mV (1.04%), ``clkbuf_0_clk``
     - 16.7 mV (2.39%), ``evt_data[60]`` flop
   * - T4
     - pieces
     - 42 mW
     - 6.7 mV (0.96%), ``clkbuf_0_clk``
     - 15.7 mV (2.24%), ``evt_data[60]`` flop
   * - new
     - pieces
     - 58.6 mW
     - 5.7 mV (0.82%), ``clkbuf_0_clk``
     - 12.2 mV (1.75%), ``evt_data[60]`` flop
   * - new
     - pieces
     - 42 mW
     - 5.5 mV (0.78%), ``clkbuf_0_clk``
     - 11.9 mV (1.70%), ``evt_data[60]`` flop

With the new grid and pins the lanes read at most 1.7 mV (VDD) and 1.9 mV
(VSS) at 58.6 mW. The worst points are then the top's own cells. On VDD it is
the first buffers of the clock tree, in the west region beside the channel
between ``u_lane1`` and ``u_lane2``, with about 59% of the drop in the M1 and
M2 rails. On VSS it is an event data flop at the east edge of the die, 46 um
from the nearest VSS bump column, since the VSS lattice is offset by 25 um
and has no column east of x = 150 um; about 55% lies in M1, V1 and M2 and
about 14% in the stacked vias up to M5. Widening M9 to 2 um on a 6 um pitch
gave only 0.75% and 1.65% and would move the feed points, so it was not taken.

What this study does not show
-----------------------------

These are estimates. The analysis still reads a lane as one node tied to its
336 pin pieces, so the lane's current goes wherever the top grid is
strongest (26, 19, 33 and 6 mA over the quarters of ``u_lane1``), which
follows the grid rather than the lane's cells and is optimistic for the
lanes. The drop inside a lane is covered by the lane's own sign-off. The top's
cell power is that of T4, before ``SKID_DEPTH`` 4. Neither DRC nor routing was
run on the study's grid; pdngen gave 96 PDN-0110 warnings where a strap edge
meets a piece end without room for a via. On the study's own files the
breakdown leaves 7.5% (VSS) and 10.8% (VDD) unassigned, and the script exits
with an error above 10%, so the VDD breakdown of the new grid is not given.
