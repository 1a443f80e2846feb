P1: first placement of tla_lane
===============================

The lane was floorplanned from its netlist at 56% utilization (cells, taps
and macros over the core) and placed with scan flops and clock gates in.
Timing is the flow's own at SS with the func SDC, 5% OCV and 33 ps
uncertainty, with ideal clocks and before any repair.

.. code-block:: text

   worst slack max 124.85
   worst slack min 5.36
   Design area 4719 um^2 56% utilization.
   cells 14796
   taps 831
   macros 8

The core came out at 131.3 x 67.0 um against the plan's estimate of
139 x 72 um, because the lane has about 15,000 cells rather than 20,000.
The 277 west-edge pins fit below the macro row only at one M4 track apart,
so pin access must be watched at routing.
Pin channels beside the macros are 3.09 um.
A first try at 5 um took 17% of the placeable area.

.. image:: img/tla_lane_place.png

Not checked at this stage: clock tree, routing, IR drop.
