R2: ECO of the link stall counters with spread cells, SIGNOFF PASS
==================================================================

This is the second run of ``make stall-eco`` on the databases of release run
B2 (commit 6d4e62c), after run R1 had shown the new cells packed beside the
APB registers. The script now spreads them over 5 um bins that stay within
half full (commit 79f2196), and everything before the spreading is as in
R1: the same proved patch, the same eight removed cells, the same chains
and leaves found by query.
It was run stage by stage on the build cache, not from a clean checkout,
so it is no release run.

ECO
---

.. code-block:: text

   eco_stall: 140 registers and 817 cells added, 38 endpoints rewired, 8 cells removed
   eco_stall: 148 free-running clk leaves
   eco_stall: new flops on 24 leaves
   eco_stall: 35 flops into scan_in[16] ahead of u_apb.u_regs.desc_count\[28\]$_SDFFE_PN0P_
   eco_stall: 35 flops into scan_in[17] ahead of u_apb.u_regs.desc_count\[38\]$_SDFFE_PN0P_
   eco_stall: 35 flops into scan_in[18] ahead of u_ingress1.entry_data\[576\]$_DFF_P_
   eco_stall: 35 flops into scan_in[19] ahead of u_ingress2.entry_data\[357\]$_DFF_P_
   [INFO RSZ-0038] Inserted 17 buffers in 3 nets.
   [INFO RSZ-0046] Found 589 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   max displacement            5.1 u
   eco_stall: 1095 nets routed again, 0 markers

The detailed route converged in 26 minutes (router on 14 threads), with no
stop on a pin without access, where R1's first placement had stood at
2,250 markers after 13 passes:

.. code-block:: text

   pass    R1 markers    R2 markers
   0       5350          3070
   1       1813           708
   2       stopped        446
   last    about 2250     0
           (13th pass,
           not ending)

The chains of the new flops were spliced at other links than in R1,
because each group is now spliced next to where its flops were spread.
The 589 hold endpoints on placement estimates are again mostly 1.0 paths
that the repair was not allowed to touch; on the extraction the flow's
own timer read hold +1.14 ps at FF, and sign-off agrees.

Sign-off
--------

``signoff run signoff/tla_top_stall.toml --record -j 8`` on the result of
``make stall-finish`` (fill, extraction, GDS), beside the project's checks:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  bench        16 of 16 items passed, 284 s
   PASS  slack        45 of 45 items passed, 298 s
   PASS  lvs          7 of 7 items passed, 531 s
   PASS  ir           2 of 2 items passed, 773 s
   PASS  clocks       16 of 16 items passed, 892 s
   PASS  gatesim      24 of 24 items passed, 1065 s
   PASS  mutants      2 of 2 items passed, 2017 s
   PASS  drc          3 of 3 items passed, 2138 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tla_top_stall: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check found no change of ports, pins, pin order, outline or
placement beyond the eight excepted cells, and measured the change:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - R2
   * - cells_added
     - at most 1,200
     - 980 (140 registers, 817 patch cells, 23 repair buffers)
   * - cells_removed
     - at most 100
     - 8
   * - cells_moved
     - 0
     - 0
   * - cells_resized
     - none
     - 2 (repair_design, on the three nets it buffered)
   * - nets_rerouted
     - at most 3,000
     - 1,256

Before and after, from sign-off (1.0 from run B2, 1.1 from this run):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (B2)
     - 1.1 (R2)
   * - setup slack, func at SS
     - +16.82 ps
     - +15.45 ps
   * - hold slack at FF (func and shift)
     - +2.24 ps
     - +1.14 ps
   * - hold slack at SS
     - +25.69 ps
     - +25.37 ps
   * - setup slack, shift at SS
     - about +6.65 ns
     - +6.54 ns
   * - cell area
     - 4,354.7 um2
     - 4,481.8 um2
   * - cells of the top after routing
     - 24,451
     - 25,423
   * - hold buffers
     - 3.2% of cell area
     - 3.1% of cell area
   * - wire length
     - 304,625 um
     - 318,945 um
   * - power in the workload (estimate)
     - 145.29 mW
     - 145.44 mW
   * - static drop, VDD and VSS (estimate)
     - 0.71%, 0.69%
     - 0.70%, 0.69%
   * - timed endpoints
     - 28,699
     - 29,259

The worst setup path is a 1.0 path in the ingress
(``head_request[8]`` to a skid entry's clock gate enable). The worst hold,
at FF in both modes, is a scan link between two 1.0 flops,
``class_en[1]`` to ``u_xbar0.rdo_data[12]/SI``, which the ECO did not
splice; why it lost 1.1 ps against B2's worst hold was not traced. The
wire grew by 14.3 mm. The judging run of this placement
(``STALL_STOP=place``) routed the 1,096 new and touched nets globally to
19.7 mm, against the share of those nets in 1.0 that was not measured.

Own checks and hand-off
-----------------------

The project's checks on the ECO netlist and its SPEFs (the targets that
``make checks-stall`` names, run by their own commands as noted below) and
the floorplan and scan check on ``5_6_stall.odb``:

.. code-block:: text

   PASS scan shift of tla_top: 21 chains, 22146 flops
   XCHECK PASS tla_top: 732 clk and 81 pclk samples, no unknown control output (32 descriptors, 4 events)
   setup SS wns 15.45 tns 0.00 ps
   hold  SS wns 25.37 tns 0.00 ps
   setup FF wns 235.75 tns 0.00 ps
   hold  FF wns 1.14 tns 0.00 ps
   PASS flat timing at SS
   PASS flat timing at FF
   hold buffers       1370      138.87    3.10%  under 8% of area  PASS
   SLVT cells          190                0.75%  25% of cells      PASS
   restricted list: PASS build/tla_top_stall/6_final.v: 25426 cell instances of 106 types, all on the list
   PASS budgets of tla_top
   tla_top: floorplan and scan targets met

The four-state simulation ran on the patched RTL. The hand-off views of 1.1
were written to ``build/handoff_1.1`` and read back (``make handoff-views``
with that folder and the ECO's build folder): the GDS of both levels in
KLayout, and the netlists, SPEFs and SDCs in OpenROAD at SS and TT in func
(worst setup 15.45 and 233.09 ps, hold 25.37 and 10.65 ps) and at FF in
shift (hold 10.97 ps), with both netlists on the restricted list.

Picture
-------

.. image:: img/tla_top_stall_west.png

The west region of the 1.1 top (``make stall-picture``): ingress units in
cyan, crossbars in magenta, the APB units in purple and the 980 added cells
in yellow (the small ones drawn as markers), beside the APB registers at
the south end, with the stall capture flops up in each ingress.

What failed, and what was not run
---------------------------------

``make checks-stall`` and ``make stall-picture`` were first started with
``THREADS=8`` alone, while the routed databases had been built with
``ROUTE_THREADS=14``. The stage runner digests the environment with the
inputs, so it took the lane's routed database as stale, deleted it and
started routing the lane again in both makes at once. Both were stopped,
and the checks and the picture were then run by their own commands on the
same files. The lane's ``5_2_route.odb`` in the build cache was then
routed again with ``make lane-route THREADS=8 ROUTE_THREADS=14`` (22 min),
and came out byte for byte as in B2 (sha256 7c2389d0384f…). Nothing of
1.0 that sign-off or the checks read was changed.

The floorplan and scan check (``scripts/check_floorplan.py``) could not
trace any chain on a routed database, 1.0's ``5_5_eco.odb`` included,
because the repair had buffered ``scan_en`` ahead of the scan_out gates
and the check only knew the port's own net there. It now follows
``scan_en`` through buffers, and on both databases it traces all five
chains (6,658 flops for 1.0, 6,798 for 1.1). On a copy of
``5_6_stall.odb`` with the SI pin of ``u_apb.u_regs.desc_count[38]`` cut
off its net, it failed as it should:

.. code-block:: text

   FAIL  chain 17 is broken 1456 flops before scan_out[17]
   FAIL  6570 of 6798 scan flops on chains
   tla_top: 2 floorplan or scan targets missed

That bad input was made by hand and is not among the self-tests in CI,
since CI builds no routed top.

This run is not the release run of 1.1: ``make release`` from a clean
checkout, which builds 1.0 and the ECO as one target, has not been run, so
the new ``make signoff`` and ``make handoff`` targets have not run whole.
