M2: one make signoff run of the late-SYN repair
================================================

Run M2 is the first single ``make signoff`` run of the present scripts. It
builds the design with the late-SYN repair of the flow update (review row
H3, commit 6d7ca77) in a fresh clone, with ``build/`` a link to an empty
cache folder, at ``THREADS=8`` and ``ROUTE_THREADS=14``, on 2026-12-26
(UTC):

.. code-block:: text

   make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_FLAGS=--record   07:03:55 to 11:03:20

The lane gives ``SIGNOFF PASS``. The top misses setup by 2.34 ps on one
input path, and flat timing at SS misses by 16.57 ps on the same path, so
the run does not sign the design off. Both misses stand in
``signoff/pending``.

A first try of the same run with ``SIGNOFF_FLAGS="--release --record"``
was stopped during the top's clock tree, because the command refuses the
pair at the lane's sign-off:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run therefore follows a run that records.

Lane
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold FF (ps)
     - cells
   * - placement
     - +129.77
     - +5.44
     - 15,048
   * - clock tree
     - +8.71
     - +7.23
     - 16,364
   * - global route
     - +3.74
     - +8.04
     - 16,411
   * - detailed route
     - +16.78
     - +4.77
     - 16,411
   * - ECO round
     - +15.57 (functional +46.72)
     - +7.24
     - 16,449

Synthesis gave 15,221 cells with 3,841 flops (M1: 15,158). The lane's
sign-off passed whole:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 174 s
   PASS  ir           2 of 2 items passed, 458 s
   PASS  drc          3 of 3 items passed, 602 s
   SIGNOFF PASS tla_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +46.72 ps at SS, hold +7.25 ps at FF, 31.50 mW in the
workload, 0.26% IR drop, clock slew 31.6 ps at TT, 58.8% utilization
(estimates where they rest on the macro abstracts).

Top: flow
---------

.. list-table::
   :header-rows: 1

   * - stage
     - functional setup SS (ps)
     - hold FF (ps)
     - cells
     - note
   * - placement
     - +63.43
     - +5.35
     - 22,379
     - 71% of the rows
   * - global route
     - +13.10
     - +2.07
     - 25,033
     - overflow 0
   * - detailed route
     - -33.47
     - -9.88
     - 25,033
     - 0 markers, 35 min
   * - first ECO round
     - -35.42
     - -0.13
     - 25,167
     - 125 hold buffers, 330 markers after the DRT-1231 retry
   * - shift round
     - 
     - +2.51 (shift)
     - 
     - 0 markers, 116 nets routed again
   * - last round
     - -7.33
     - +3.09
     - 
     - 17 delay cells, 0 markers
   * - setup ECO
     - -2.23
     - +3.09
     - 25,245
     - three swaps, then stopped

After the detailed route the worst functional paths run from the record
merge's counts to the write data of the event macros, as in M1 and G4:

.. code-block:: text

   -35.42 u_rec_merge.g_lane[2].count[0]$_SDFF_PN0_ -> u_evt_buffer.u_evt_ram0.u_macro/wd_in[45]
   -21.20 u_rec_merge.g_lane[2].count[0]$_SDFF_PN0_ -> u_evt_buffer.u_evt_ram0.u_macro/wd_in[38]
   -19.13 u_rec_merge.g_lane[3].count[0]$_SDFF_PN0_ -> u_evt_buffer.u_evt_ram1.u_macro

The launching flop is clocked at 428.7 ps and the macro at 320.1 ps, so
the macro takes 108.6 ps of skew against the path. At the clock tree stage
the same macro was clocked 17 ps after that flop (521.6 against 504.6 ps,
placement parasitics), and 50 ps before it after the stage's repairs
(465.7 against 516.0 ps): its clock gate stands on
``west_clock3913_regs``, a net near the root, whose arrival fell by 57 ps
in those repairs, while the registers' leaves did not move. This was read
from the databases of the run; the tree script was not changed.
The shift round routed the nets of the 330 markers again, and the last
round ended at -7.33 ps. Which reroute moved the merge paths was not
traced.

The setup ECO stage swapped two OAI21x1 cells to LVT and one buffer to
SLVT, which took the merge paths above 0, and then stopped at -2.23 ps on
``desc2_valid`` to ``head_request[8]``. It found no cell on that path,
because it took the data cells from the line after the launching cell,
and a path from an input port has none.

Top: sign-off and own checks
----------------------------

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 79 s
        fail setup/func/SS: -0.002338 ns (at least 0), desc2_valid to head_request[8]$_SDFF_PN0_/D; 3 of 14511 endpoints miss, by 0.003904 ns in all

Every other check of the top that had ended when this record was written
passed, among them bench, gatesim, equiv, rtl, crossings, power, ir,
electrical and routing. The project's own checks passed the scan shift of
both levels (4 chains with 3,841 flops, and 21 chains with 22,162 flops),
the four-state simulation of both levels, the budgets (lane 2.27% hold
buffers and 10 SLVT cells, top 2.57% and 234 SLVT cells, both netlists on
the restricted list) and the hand-off reads. Flat timing failed at SS and
passed at FF (hold +3.09 ps):

.. code-block:: text

   setup SS wns -16.57 tns -18.14 ps
   FAIL flat timing at SS: setup wns -16.57 ps

The flat check misses on the same input path by 14.3 ps more, because it
measures the input budget from a mean clock arrival that takes in the
lanes' registers (418.5 ps against the top's own 404.2 ps). The floorplan
check did not run, because ``checks-final`` stops at the first failing
check.

Fix that followed
-----------------

Commit 7921833 takes an input port as the start of a path's data in the
setup ECO stage. Run on this run's database in a scratch folder, the stage
made three more swaps (the hold buffer on ``desc2_valid`` from RVT to LVT
and two OAI21x1 cells) and ended at +4.94 ps with hold at FF unchanged at
+3.09 ps. The next commit also takes paths from input ports to 20 ps,
for the 14.3 ps that the flat check adds. On the same database that stage
made the same six swaps, since the swap of the hold buffer took the input
paths from -2.23 to +30.16 ps, and it left hold at FF on paths from input
ports at 8.19 ps:

.. code-block:: text

   eco_setup: hold5587 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L, setup -2.23 to -1.03 ps (from inputs -2.23 to 30.16 ps), hold FF 3.09 ps
   eco_setup: _18853_ OAI21x1_ASAP7_75t_R to OAI21x1_ASAP7_75t_L, setup -0.64 to 4.94 ps (from inputs 30.16 to 30.16 ps), hold FF 3.09 ps

Neither scratch database was finished, flat-timed or signed off.

Not run or not checked
----------------------

* The floorplan check of the top, as above.
* The scratch results of the setup ECO stage were not finished, flat-timed
  or signed off.
* The event macros' clock skew was read, not mended.
* A ``make grade`` run of the same commit ran beside M2 in its own clone,
  at the lowest scheduling priority once M2 reached its top. Its lane's
  sign-off refused ``--release --record`` as above. Its top read +1.19 ps
  of functional setup at global route and -57.84 ps after the detailed
  route, and it was stopped by hand in the shift round, when the two
  detailed routers held 44 of the machine's 47 GB. Its paths were not read.
