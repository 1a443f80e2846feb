R1: first ECO of the link stall counters
========================================

Release 1.1 adds ``DESC_STALL0`` to ``DESC_STALL3`` as a functional ECO on
the routed 1.0 top. This run was the first of ``make stall-eco`` on the
databases of release run B2 (commit 6d4e62c), whose 1.0 flow is unchanged
here. It was still in detailed routing when this record was written, so
nothing below has been extracted or judged by sign-off.

Patch
-----

The 1.0 synthesis script maps the patched RTL to 22,008 cells (6,804
flops), against 21,111 (6,664) for 1.0. ABC maps the whole top again, so
the two netlists differ in structure almost everywhere, and a structural
compare of the endpoint cones flagged 2,027 of them. ``eco/stall/cones.py``
therefore decides with z3, on all 14,556 endpoints that both netlists have,
which ones change in function:

.. code-block:: text

   endpoints compared by z3: 14556, cut points from 8 rounds of 1024 random values, each proved
   new registers 140
   changed endpoints of old cells 38, 32 of them on the read patch
   logic cells of the patch 817, 218 of them in the read patch
   old nets reused as cut points 19
   z3 proves the old netlist with the patch equal to the new netlist at every changed endpoint

The 38 are the 32 bits of the response bank, ``apb_pready``,
``apb_pslverr``, two bits of the slave's one-hot state and the enables of
the slave's request and read data gates, which is the cone that E1 names.
The proof was seen to fail once on a bad input: with one select input of
the read patch moved to the other bit, ``cones.py`` stopped with
``the patch differs from the new netlist at 32 endpoints``.
A first version that judged changes by random simulation alone missed
``apb_pready``, because a read of words 28 to 31 needs eight address bits
at once, so the proof replaced it. Copying the patched netlist's cone of the
response bank would have added 752 cells and removed about as many, so the
read words enter at the bank's D pins instead, from a 218-cell patch that
ORs the selected stall count onto the 1.0 data (every 1.0 word reads 0 at
these addresses).

ECO
---

Two starts failed on script errors in ``flow/eco_stall.tcl`` (a bracket, and
``ODB-0370 Attempt to disconnect term B of dont_touch instance`` when the
1.0 cells were held for the repair; now only untouched 1.0 nets are held).
The third got through the logic change, placement, clock and scan:

.. code-block:: text

   eco_stall: 140 registers and 817 cells added, 38 endpoints rewired, 8 cells removed
   eco_stall: 148 free-running clk leaves
   eco_stall: new flops on 22 leaves
   eco_stall: 35 flops into scan_in[16] ahead of class_en\[1\]$_SDFFE_PN1P_
   eco_stall: 35 flops into scan_in[17] ahead of u_xbar1.rdo_data\[32\]$_DFF_P_
   [INFO RSZ-0038] Inserted 14 buffers in 3 nets.
   [INFO RSZ-0046] Found 604 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   max displacement            9.7 u
   delta HPWL                    2 %

The incremental detailed route then stopped on a pin that the ECO did not
touch, as in runs L8 and T6, and the shared reroute code took the named net's
wires off and started the route again:

.. code-block:: text

   eco: router stopped, DRT-1231 at u_apb.u_regs.readout_outstanding$_SDFFE_PN0P_/SE (no access point)
   eco: net net6142 routed again, attempt 2

The eight removed cells are the slave's old decode gates that no other
endpoint reads. The hold count is on placement estimates over the whole
top with every untouched 1.0 net held, so most of the 604 are 1.0 paths
that the repair was not allowed to change. They are judged again on the
extraction after routing.

The route that did not converge
-------------------------------

The run was started again in the next session, and its second attempt at
the detailed route ran for two hours without an end. The router's output is
held in memory until it ends (``eco_route_finish`` parses it for DRT-1231),
so its passes were read from the process's memory. After 13 passes the
markers stood near 2,250 and fell by about 1% a pass, while the top's 1.0
ECO rounds had gone from 11,482 to 2 in five:

.. code-block:: text

   [INFO DRT-0195] Start 10th optimization iteration.
   [INFO DRT-0199]   Number of violations = 2277.
   Short                0    367     16    140      5     86      2     19      0      3      0      1
   eolKeepOut           0    360      0    242      0    219      0     62      0     12      0      6
   [INFO DRT-0195] Start 11th optimization iteration.
       Completing 80% with 2240 violations.

The run was stopped. ``STALL_STOP=place`` now ends the script after
legalization with an incremental global route, so that a placement is
judged in four minutes. It showed the cause: the averaging that gives each
new cell its first place had put 755 of the 957 new cells within x 30 to
40 um and y 40 to 60 um, beside the APB registers. In 5 um bins the rows
there were 95 to 105% full (1.0 cells and new cells together), with up to
91 points of it new, while rows a few microns to the west stood empty.
The global router saw no overflow, since it counts tracks and not pin
access, so the markers are local: shorts and end-of-line spacing on M2 to
M4 between packed pins.

Spreading the new cells with the global placer, every 1.0 cell fixed, did
not converge (overflow 0.87 after 381 iterations, because the bins that the
1.0 cells already fill beyond the target count against it) and left bins
at 84%. The script now gives each new cell the nearest 5 um bin whose rows
stay within half full with it, cells with the most 1.0 pins on their nets
first, and the legalizer places it within that bin. The same bins then
read at most 68% (new cells at most 55 points), max displacement 5.1 um,
and the incremental global route again had no overflow. The half-perimeter
wire of the new and rewired nets grew from 13.8 to 15.8 mm, because cells
of one counter now fall into different bins.

What was not run
----------------

Detailed routing had not ended, so there is no extraction, no timing
after the ECO, no ``stall-finish`` (fill, GDS, views) and no sign-off of
``tla_top_stall`` beyond lock, design, bench and mutants. The frozen table's
``except`` list, the size goals, the scan shift simulation, the four-state
simulation and flat timing on the ECO netlist are still to be run. Splicing
chains 17 to 19 next to crossbar flops may lengthen their scan wires, which
the first extraction must show.
