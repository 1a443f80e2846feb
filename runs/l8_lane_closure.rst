L8: tla_lane rebuilt with the closure changes, signed off
=========================================================

The lane was rebuilt by make from the changed RTL: the 8-bit epoch with its
allocation counter, the narrowed counters, the gated macro clocks and the
flow macros read only for TCP (section Changes at closure of the plan).
Synthesis gave 15,196 cells with 42 clock gates (14,926 and 26 before), and
the floorplan stage a die of 131.760 x 67.230 um (8,858 um2, goal 8,880 um2).
The clock tree took the 16 macro clock gates off the clock net before the
tree and hung each on the register tree where its macro's buffer stood
before; the macros were clocked 28 ps before to 12 ps after the registers'
mean of 305.6 ps (placement estimate at SS).

Failed attempts
---------------

The ECO stage failed twice, each time ten minutes into its incremental
detailed route:

.. code-block:: text

   [ERROR DRT-1231] Pin mt_bread\[51\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 67 DRT-1231

The round had added one slew buffer and 25 hold buffers, none of them near
that flop, and the flop's SE net was not touched. Routing again the nets of
every cell abutting a changed one did not help (second attempt), and the
flop had not moved. Locking unchanged cells during legalization stays in the
flow, since it keeps routed cells in place, but the stop came from the
router's pin access on an untouched net, a known trap of incremental routing
on a routed block. The lane's round now routes every net again from new
global routes (``ECO_REROUTE=all``), which took 25 minutes and ended with
0 markers.

Sign-off
--------

``signoff run signoff/tla_lane.toml -j 6 --record``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS tla_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - L6
     - L8
     - limit
   * - setup slack at SS (func)
     - +35.4 ps
     - +5.5 ps, ``rec_ready`` to ``req_credit[0]``
     - 0
   * - hold slack at FF (func and shift)
     - +7.5 ps
     - +6.9 ps
     - 0
   * - power in the workload, at TT
     - 58.57 mW
     - 32.53 mW (macros 25.84 mW)
     - 
   * - static IR drop, VDD and VSS
     - 0.40%, 0.44%
     - 0.49%, 0.48%
     - 0.75%
   * - worst slew
     - 310 ps
     - 302 ps
     - 320 ps
   * - clock skew, port skew at SS
     - 41 ps, 20 ps
     - 50 ps, 16 ps
     - port skew 56 ps
   * - clock slew
     - 
     - 48 ps
     - 60 ps
   * - die area
     - 8,794 um2
     - 8,858 um2
     - goal 8,880 um2
   * - mutants caught, all and control draws
     - 
     - 100%, 95%
     - 
   * - hold buffers
     - 2.9% of cell area
     - 2.9% (773)
     - under 8%

Gating the macro clocks took the lane from 58.57 to 32.53 mW, more than the
estimate of about 42 mW, because reading the flow macros only for TCP
descriptors also stops their read clocks for the workload's pure GTP-U
traffic. Power and IR rest on the macro abstracts and are estimates.

Setup slack fell from +35.4 to +5.5 ps. The worst path is the lane's one
unregistered functional input, ``rec_ready``, within its 450 ps budget, so
the register-to-register paths (the update loop with the 8-bit epoch among
them) are not the limit. Hold at the gated macro clock pins was not the worst
endpoint. The DRC, LVS, equivalence, gate simulation and coverage checks
passed on the new netlist.
