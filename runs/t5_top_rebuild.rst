T5: tla_top rebuilt at closure, to global route
===============================================

The top was rebuilt by make from the changed RTL (``SKID_DEPTH`` 4, gated
event macro clocks) on the lane of run L8, with the new power grid (power-only
M7 straps on a 1.28 um pitch over the lanes, 2 um M8) and the lane's supply
pins drawn as the pieces of its M6 straps (run I1). Synthesis gave 21,111
cells of its own with 42 clock gates (15,731 in T4).

A trial of the same top on the lane views of T4, started earlier to judge the
new grid, reached detailed routing with no global-route overflow and the
router's violations falling from 8,659 to 1,724 over three iterations. It was
stopped there to free the cores for the rebuild, so it says nothing about the
final DRC of the new grid.

At placement, the skid head does not lengthen the crossbar path: in the
trial's global route the worst path from a skid entry to a crossbar output
register had 431.7 ps of slack, while the crossbar's worst path, from
``head_request`` through the grant to ``u_xbar0.req_data``, had 61.7 ps and
the worst functional path, from ``desc2_data`` to ``head_request``, 12.2 ps.

Global route of the rebuild
---------------------------

.. code-block:: text

   first global route overflow 0 (H 0, V 0)
   overflow 0 (H 0, V 0)
   worst slack setup SS -4992.73 hold FF 2.01
   cells 24374
   hold buffers 1310, 3.1% of cell area
   functional worst slack setup SS 11.01 hold FF 2.01

The setup figure of -4,993 ps is the flow SDC's shift-mode path from
``scan_en`` to ``scan_out[20]``, which the flow leaves free and the sign-off
modes hold by case analysis; the functional figure is the one that counts.

.. list-table::
   :header-rows: 1

   * - figure at global route
     - T4
     - T5
   * - overflow
     - 0
     - 0
   * - functional setup at SS
     - +15.95 ps
     - +11.01 ps
   * - hold at FF
     - +2.09 ps
     - +2.01 ps
   * - cells after repair
     - 17,913
     - 24,374
   * - utilization
     - 68%
     - 71%

.. image:: img/tla_top_congestion_t5.png

The lanes read as full in the congestion map, since the power straps over
them take every M7 track and the lanes' obstructions cover M1 to M6. The west
region routes with no overflow without M7 over the lanes.

Not done in this run
--------------------

Detailed routing, both ECO rounds, the final extraction and the whole
sign-off of the rebuilt top were not reached when this record was written, so
the T4 misses (IR, slew, hold at FF) stay in ``signoff/pending`` with their
T4 figures, and the fixes for them (runs E1, E2 and I1) are not yet judged by
sign-off on the top.
