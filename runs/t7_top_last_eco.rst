T7: last ECO round at the top
=============================

This run takes the routed database of run T6 after its second ECO round
(``5_4_eco.odb`` with that round's own extraction) through a third, last
round (``make top-eco-last``, ``flow/eco_last.tcl``), the finish stage and
the top's whole sign-off. Everything up to the second round is the database
of T6.

What T6 left
------------

.. code-block:: text

   fail hold/func/FF: -0.000455 ns (at least 0), u_ingress0.entry_data[283]$_DFF_P_/QN to u_ingress0.port_data[101]$_DFF_P_/SI; 1 of 14206 endpoints miss
   fail slew/func/TT: 74.038 ps (at most 60), evt_data[52]$_DFF_P_/CLK; 22 of 6664 pins over
   FAIL flat timing at SS: hold wns -0.66 ps   (scan_in[17] to u_ingress0.entry_data[588]/SI)
   FAIL flat timing at FF: hold wns -0.45 ps   (the same endpoint as sign-off)

The second round places its delay cells from the extraction of the first
round and then reroutes, so an endpoint that becomes short only through its
own reroute stays short. Read on the second round's own extraction, the new
round's timer gives the same figure as sign-off (-0.45 ps at FF, and
+5.38 ps at FF for the flat-timing endpoint, where sign-off read +5.24).

The two clock nets over the limit are leaves of the event buffer's gated
output clock, ``clknet_3_6_0`` and ``clknet_3_7_0_u_evt_buffer.out_clk``,
with 9 and 13 loads along 60 um of the east edge and their drivers at one
end. The second round had already sized both drivers up to BUFx16f, the
largest buffer of the restricted list.

Flat timing sees the port budgets from another reference. Its mean clock
arrival takes in the lanes' registers and picks a lane flop at 358.9 ps at
SS, about 9 ps earlier than the top's own reference, so a path from an input
port reads 9 ps worse flat than at sign-off.

The round
---------

The round reads the shift SDC and the second round's extraction, as
sign-off does, and then:

* gives each clock leaf over 55 ps at TT a second driver of the same master
  on the same input net, with half of the loads (split along the net's long
  side) and each driver at the middle of its half, so the tree keeps its
  depth,
* puts an HB1xp67 on each endpoint under its margin, up to three times:
  3 ps for register paths and 12 ps for paths from an input port on
  ``clk``, which covers the 9 ps of the flat reference,
* legalizes and routes the touched nets incrementally, writes the database
  and extracts again.

.. code-block:: text

   eco_last: before, min slack SS 7.41 FF -0.45 ps, 1 endpoints below 0, 9 under their margin, 2 clock leaves over 60 ps at TT
   eco_last: clock net clknet_3_7_0_u_evt_buffer.out_clk, 13 loads, second driver clock_last_2 on clknet_0_u_evt_buffer.out_clk
   eco_last: u_evt_buffer.skid_data[44]$_DFF_P_/SI at -8.869 ps gets HB1xp67_ASAP7_75t_R
   eco_last: u_ingress0.port_data[101]$_DFF_P_/SI at -0.455 ps gets HB1xp67_ASAP7_75t_R
   eco_last: 46 nets routed again, 0 markers
   after: min slack SS 25.69 FF 2.24, endpoints below 0: 0, under margin: 2, clock leaves over 60 ps at TT: 0

Three leaves were split (``clknet_3_5_0`` too, at 55.7 ps) and 21 delay cells
were placed. Eight of them went to SI pins in the east region that the split
made short, because the halves' shorter wires bring the clock of the
evt_data and skid registers a few picoseconds earlier. The incremental route
did not stop with DRT-1231 this time, and took 52 min on 8 threads while the
release build ran beside it.

A first attempt failed
----------------------

The first version of the round wrote its database after the extraction.
Sign-off then passed every timing check, but failed routing, DRC and LVS
over the whole die:

.. code-block:: text

   fail rules/Min_Area/M2: 15128 in .../routing/violations.txt
   fail rule/V1.M2.EN.2: 18417 of 'enclosure of V1 by M2 on one side : 5nm'
   fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at 37.056 86.445 um
   SIGNOFF FAIL tla_top (not signed off): 26 passed; failed: routing, drc, lvs

Reading both databases showed the cause. The wire of net ``_00004_`` had
1,004 entries after the second round and 445 in the new one, with 94
resistance segments that only an extraction writes. Extraction rewrites the
wires of every net, and the router's patches and via enclosures do not
survive it. The round now writes its database ahead of the extraction, as
the other rounds already did, and has no second routing pass, since a
second pass would start from those rewritten wires.

Sign-off
--------

``signoff run signoff/tla_top.toml -j 7 --record`` on the final database
ends ``SIGNOFF PASS``, with nothing left in ``signoff/pending`` for the top:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 297 s
   PASS  lvs          7 of 7 items passed, 582 s
   PASS  ir           2 of 2 items passed, 866 s
   PASS  clocks       16 of 16 items passed, 882 s
   PASS  routing      6 of 6 items passed, 932 s
   PASS  mutants      2 of 2 items passed, 2198 s
   PASS  drc          3 of 3 items passed, 2460 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS tla_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - T6
     - T7
     - limit
   * - hold at FF (sign-off)
     - -0.455 ps
     - +2.24 ps (``evt_data[25]`` SI)
     - 0
   * - hold at SS (sign-off)
     - +8.4 ps
     - +25.7 ps
     - 0
   * - setup at SS, func
     - +16.2 ps
     - +16.8 ps
     - 0
   * - clock slew at TT
     - 74.0 ps, 22 pins over
     - 49.4 ps, none over
     - 60 ps
   * - flat timing, hold at SS and FF
     - -0.66 ps, -0.45 ps
     - +25.69 ps, +2.24 ps
     - 0
   * - flat timing, setup at SS and FF
     - +16.19 ps, +236.9 ps
     - +16.82 ps, +237.05 ps
     - 0
   * - static IR drop, VDD and VSS
     - 0.71%, 0.69%
     - 0.71%, 0.69%
     - 2.25%
   * - power in the workload (estimate)
     - 145.3 mW
     - 145.3 mW
     - 
   * - hold buffers
     - 3.15% of cell area
     - 3.2%
     - 8%
   * - placed cells of the top
     - 24,428
     - 24,451
     - 

The power and IR figures rest on the SRAM abstracts and the lanes' own power
of run L8, so they are estimates.

The project's own checks on the final netlists (``make checks`` with the
final netlists and SPEFs, and ``make check-floorplan-top``) all pass:

.. code-block:: text

   PASS scan shift of tla_top: 21 chains, 22006 flops
   XCHECK PASS tla_top: 732 clk and 81 pclk samples, no unknown control output (32 descriptors, 4 events)
   setup SS wns 16.82 tns 0.00 ps
   hold  SS wns 25.69 tns 0.00 ps
   PASS flat timing at SS
   hold  FF wns 2.24 tns 0.00 ps
   PASS flat timing at FF
   hold buffers       1364      138.29    3.18%  under 8% of area  PASS
   PASS budgets of tla_top
   tla_top: floorplan and scan targets met

Both levels now end ``SIGNOFF PASS`` (the lane in run L8), and
``signoff/pending`` is empty. The hand-off views of this database were
written and read back by ``make handoff`` (every read passed).

Not run here: ``make signoff`` as one target from an empty ``build/``. A
release build from a clean checkout of 9905a98 with an empty ``build/`` was
started beside this run. Up to the top's detailed route every database it
wrote was byte-identical to the ones of runs L8 and T6 (``1_synth.v``, each
lane stage, the lane's views, and the top's synthesis, tree, global and
detailed route), and it was still in the top's first ECO round when this
record was written. It does not yet contain the last round.
