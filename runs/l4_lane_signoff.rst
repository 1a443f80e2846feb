L4 and L5: hold ECO and the first whole sign-off of tla_lane
============================================================

The routed lane (L3) missed hold at FF by 0.27 ps on one endpoint.
The scripted ECO stage (flow/eco.tcl) read the routed database, repaired hold
at FF with setup at SS loaded, and rerouted the 493 nets that it touched.

.. code-block:: text

   before: worst slack setup SS 37.18 hold FF -0.27
   worst slack setup SS 37.65 hold FF 7.46
   hold buffers 869, 3.4% of cell area
   nets routed again 493
   drc markers 0

The finish stage then added fill and wrote the GDS, and the sign-off command
ran whole on it (``signoff run signoff/tla_lane.toml --record``).
The first whole run failed gatesim, because the top's assertions fired on the
random power-up state before reset had acted, and structure, because the
constant lane field of the record and the unread descriptor bits were not
listed.
After the assertions were armed by reset and the two lists were added, the
second run ended ``SIGNOFF OPEN tla_lane``: 25 checks passed, and ir and
electrical stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack at SS (func)
     - +37.7 ps
     - 0
   * - hold slack at FF (func and shift)
     - +7.5 ps
     - 0
   * - clock skew, latency, slew at TT
     - 47 ps, 279 ps, 46 ps
     - slew 60 ps
   * - power in the workload (TT)
     - 58.5 mW, of which 51.8 mW in the eight macros
     -
   * - static IR drop
     - 0.77% (VDD), 0.87% (VSS)
     - 0.75%
   * - slew
     - one pin at 394 ps
     - 320 ps
   * - router violations, DRC beyond stock blocks
     - 0, 0
     - 0
   * - LVS, equivalence, crossings, gatesim, mutants, coverage
     - pass
     -

The IR drop peaks at the clock buffers beside the macro row (83.9 um,
64.0 um), where the macros draw most of the lane's power and the M6 straps
are sparse.
The slew miss is one net that the hold ECO loaded without a design repair
after it, and seven ports (``rec_ready``, ``req_valid``, ``rst_n`` and four
``scan_out`` bits) reach logic without a port buffer.
The next lane run needs a denser strap pitch near the north edge,
``buffer_ports`` in the floorplan stage and ``repair_design`` in the ECO
stage.
The IR figure rests on the macros' abstract power views, so it is an
estimate.

.. image:: img/tla_lane_final.png
