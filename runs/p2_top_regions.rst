P2 to P4: placement regions at the top
======================================

The plan puts the ingress and crossbars in a west region and the merge and
event buffer in an east region.
We first fenced them by instance name and placed the same netlist three
ways.

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - setup WNS (ps)
     - TNS (ps)
     - cells
   * - P2
     - fences for each lane's ingress band, the crossbar column and the east
       region
     - -1,470
     - -928,749
     - 20,793
   * - P3
     - one fence for the west region and one for the east region
     - -1,590
     - -932,100
     - 19,396
   * - P4
     - no fences; rows only in the west region, the east region and the
       south channel
     - +85.6
     - 0
     - 15,863

Ingress ``i`` offers its head to all four crossbars and takes a grant back in
the same cycle.
The fences stretched that loop across the west region, and repair then
buffered every long net (3,422 buffers in P2).
In P4 the rows between and above the lanes and in the event macros' pin
channels are removed instead, so cells can land only in the two regions and
the south channel, and the placer sorts the units by their connections.
The floorplan check confirms that the APB slave and the crossbars end up
west and the merge and the event buffer east.
Ingress 0 and 3 drift toward mid-height (centered at y = 112 and 193 um).

The lane views used here come from the placed lane with ideal clocks, so top
timing is an estimate until the lane is routed.

.. image:: img/tla_top_place.png
