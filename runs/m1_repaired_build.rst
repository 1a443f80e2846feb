M1: the repaired design from synthesis
======================================

Run M1 builds the design with the three repairs of release 1.1 (review rows
C11, H1 and H2) and the 1.1 stall counters, which are now part of ``rtl/``.
Both levels were built again from synthesis on a new machine, with
``build/`` a link to an empty cache folder, at ``THREADS=8`` and
``ROUTE_THREADS=14``, on 2026-12-25 and 26 (UTC):

.. code-block:: text

   make lane-abstract                      23:00 to 23:50
   make signoff SIGNOFF_FLAGS=--record     23:56, stopped at the top's route gate 00:19
   make top-finish -o lane-...             00:26, through the last ECO round at 02:44
   make top-eco-setup, make top-finish     02:47 to 02:53
   make -k -j 2 signoff-top handoff checks-final -o lane-... SIGNOFF_FLAGS=--record

The lane's targets were held with ``-o`` in the last two commands after the
change to ``flow/route.tcl`` below, because the lane's global route stage,
run again with the changed script, wrote a byte-identical database
(``5_1_grt.odb``, 1dd50647020fdd37). Its detailed route was later run again
by the floorplan check's sub-make (below). This is a staged build
in one folder, not a release run of ``make release`` from a clean checkout.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - before
   * - ``tla_lane``
     - 15,158
     - 3,841
     - 15,196 (1.0, run L8)
   * - ``tla_top``
     - 22,009
     - 6,804
     - 22,008 (the 1.1 patched copy, run B4)

The lane has 38 cells fewer than 1.0, and the top one more than the
patched 1.1 copy, which had no AND gates at its ready and valid ports.
The cell reports of both levels were not compared module by module.

Lane
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold FF (ps)
     - cells
   * - placement
     - +120.77
     - +5.38
     - 14,982
   * - clock tree
     - +15.50
     - +5.45
     - 16,389
   * - global route
     - +10.16
     - +8.00
     - 16,510
   * - detailed route
     - +29.45
     - +3.99
     - 16,510
   * - ECO round
     - +23.12
     - +6.79
     - 16,548

The worst setup path runs from ``em_valid`` to ``up_fentry[60]``, a bit of
the flow entry at the update stage. The lane's sign-off passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 157 s
   PASS  ir           2 of 2 items passed, 361 s
   PASS  drc          3 of 3 items passed, 505 s
   PASS  mutants      2 of 2 items passed, 520 s
   SIGNOFF PASS tla_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top: the route gate
-------------------

The first ``make signoff`` stopped at the top's detailed route:

.. code-block:: text

   Error: route.tcl, 156 global route not ready for detailed routing: overflow 0, setup 15.22 ps, hold -7.74 ps

The hold miss was one path, from ``desc2_valid`` through a hold buffer and
the input buffer into ``u_ingress2.stalled``, the stall flop of link 2. The
global route stage repaired hold to +2.01 ps and then ran its setup repair
with ``scan_en`` and ``test_mode`` held at 0. That repair swapped 16 cells to
a faster threshold voltage, the hold buffer on ``desc2_valid`` among them
(``hold4349``, now ``BUFx4_ASAP7_75t_SL``), because the descriptor valid
also feeds the ingress's setup paths. The stall flop hangs on a leaf of the
register tree 54 ps after the mean arrival that the input's hold budget is
measured from. In 1.1 the ECO hung the stall flops on chosen leaves, so this
path is new.

The stage now repairs hold once more when hold is negative after that setup
repair (commit 8d8f867). The top's global route then read overflow 0,
+15.22 ps of functional setup and -0.18 ps of hold, and detailed routing
started. The lane's stage has no hold miss at that point and skips the new
repair.

Top: flow
---------

.. list-table::
   :header-rows: 1

   * - stage
     - functional setup SS (ps)
     - hold FF (ps)
     - cells
     - note
   * - global route
     - +15.22
     - -0.18
     - 25,026
     - overflow 0
   * - detailed route
     - +19.33
     - -9.25
     - 25,026
     - 0 markers, 32 min on 14 threads
   * - first ECO round
     - -0.12
     - -3.26
     - 25,096
     - 187 markers, see below
   * - shift round
     - 
     - -0.22 (shift)
     - 
     - 0 markers
   * - last round
     - 
     - +2.63
     - 
     - 22 delay cells, 0 markers
   * - setup ECO
     - +18.44
     - +2.63
     - 25,173
     - one swap
   * - finish
     - +18.44
     - +2.63
     - 25,173
     - hold buffers 2.4% of cell area

The first ECO round's hold repair took setup from +19.33 ps to -0.12 ps.
Its reroute after the DRT-1231 retry ended with 187 markers (131 metal
spacing, 31 shorts, 23 end-of-line keep-outs), most of them on M2 at clock
buffers and flops of the ingress units near the west edge, between the
cells' supply rails and clock or signal wires. They stayed through all of
that router's iterations, and the shift round's router cleared them all
(0 markers, its report empty). ``flow/eco_last.tcl`` now also reroutes the
nets of any markers that the shift round leaves, which changed nothing in
this run.

The finish then read -0.17 ps of functional setup, and the first top
sign-off failed on that alone:

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 154 s
        fail setup/func/SS: -0.000169 ns (at least 0), u_rec_merge.g_lane[2].count[0]$_SDFF_PN0_/QN to u_evt_buffer.u_evt_ram0.u_macro/wd_in[0]; 1 of 14511 endpoints miss, by 0.000169 ns in all

The path runs from a merge counter through fourteen cells to the event
macro's write data, and its slowest stage was ``_19722_``, an OR3x1 in RVT
at 197 ps driving 13.6 fF. That sign-off was stopped once slack had failed.
A new stage, ``flow/eco_setup.tcl`` (commit ea29424), swaps cells of the
worst functional path to the next faster flavor on the routed database,
without a router:

.. code-block:: text

   eco_setup: before, setup SS -0.17 ps, hold FF 2.63 ps
   eco_setup: _19722_ OR3x1_ASAP7_75t_R to OR3x1_ASAP7_75t_L, setup -0.17 to 18.44 ps, hold FF 2.63 ps

Top: sign-off and own checks
----------------------------

After the new stage and the finish, the second top sign-off passed:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 78 s
   PASS  mutants      2 of 2 items passed, 1180 s
        note: survivor 104 (control): rtl/tla_apb_slave.sv:89: '!request && !acknowledge' stuck at 1 ...
   PASS  drc          3 of 3 items passed, 1316 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS tla_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The new paths from the reset synchronizer's output through the AND gates
to the ports are timed: ``u_rst_sync.stage2`` to ``desc1_ready`` is the
worst output path at SS with +221.8 ps. Both sign-off runs were made with
``--record``, so ``runs/signoff.csv`` holds their figures.

The project's own checks (``make checks-final``) passed: scan shift through
every chain of the lane (4 chains, 3,841 flops) and of the top (21 chains,
22,162 flops), the four-state simulation of both levels, flat timing at SS
and FF (setup +18.44 ps, hold +25.04 ps at SS and +2.63 ps at FF), and the
budgets (below). The hand-off views were written to ``build/handoff/`` and
read back, each read passing. The floorplan check of the top
(``make check-floorplan-top``, part of ``checks-final``) started a rebuild
of the lane's detailed route, because its prerequisites reach the lane's
stages and the sub-make did not take the ``-o`` options. That route, now
with the changed ``flow/route.tcl``, wrote a byte-identical database
(``5_2_route.odb``, 93b0ab4c24f21e82). The lane's ECO stage then started
all the same, because the route's SPEF differs in its date line, and it was
stopped before it could rewrite the lane's views, so the top's databases
stayed those that were signed off. The ECO stage had already removed the
lane's ``5_3_eco.odb`` from the build folder; the lane's ``6_final`` files
and views are those of the run. The floorplan check then ran alone
(``make check-floorplan-top -o lane-place -o top-place``) and passed: lane
utilization 56.11% at the floorplan, channels 8.64 um south and 6.48 um
between lanes, every pin on its edge, and all 6,798 scan flops of the top
on its five chains.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 and 1.1 (L8, T7, B4)
     - M1
   * - lane setup at SS, sign-off
     - +5.5 ps
     - +23.1 ps
   * - lane hold at FF
     - +6.9 ps
     - +6.79 ps
   * - lane power in the workload (estimate)
     - 32.5 mW
     - 31.5 mW
   * - lane IR drop, worse rail (estimate)
     - 0.49%
     - 0.23%
   * - lane die area
     - 8,858 um2
     - 8,851.6 um2
   * - top setup at SS, sign-off
     - +15.45 ps (1.1)
     - +18.44 ps
   * - top hold at FF
     - +1.14 ps (1.1)
     - +2.63 ps
   * - top power in the workload (estimate)
     - 145.4 mW (1.1)
     - 141.3 mW
   * - top IR drop, worse rail (estimate)
     - 0.70% (1.1)
     - 0.98% (VSS)
   * - top die area
     - 59,336 um2
     - 59,234 um2
   * - top clock slew at TT
     - 52.9 ps (1.1)
     - 51.1 ps
   * - hold buffers, share of cell area
     - lane 2.94%, top 3.10% (1.1)
     - lane 2.86%, top 2.35%
   * - SLVT cells
     - lane 31, top 190 (1.1)
     - lane 10, top 246
   * - cells after routing
     - lane 16,635, top 24,451 + 980 (1.1 ECO)
     - lane 16,550, top 25,174

Power and IR figures rest on the SRAM abstracts and are estimates. The
lane's IR drop is about half of L8's, with about the same power; the two
runs were not compared further.

Not run or not checked
----------------------

* ``make release`` from a clean checkout was not run, so this is no
  release run and 1.1.1 has no tag.
* The lane's ECO round and later stages were built before commit 8d8f867
  and not again with it. Its global and detailed routes, run again with
  it, gave byte-identical databases.
* The top's database before the setup swap was not signed off whole; its
  sign-off was stopped after slack failed, with every check that had
  finished passing.
