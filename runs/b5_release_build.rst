B5: release run of 1.1.1
========================

Run B5 is the release run of 1.1.1: one ``make release`` of commit d45b1d7
in a fresh clone, with ``build/`` a link to an empty cache folder and
``signoff/pending`` empty, on 2026-12-26 (UTC):

.. code-block:: text

   make release THREADS=8 ROUTE_THREADS=14   17:05 to 21:40 (4 h 35 min)

It built both levels from synthesis to GDS, wrote and read back the
hand-off views, ran ``signoff run --release`` on ``tla_lane`` and
``tla_top`` and ran our own checks on the final netlists. Both levels gave
``SIGNOFF PASS`` at once, with the record check comparing every figure with
``runs/signoff.csv`` (run M3):

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tla_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  slack        45 of 45 items passed, 90 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS tla_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make signoff: every step ran

Commit d45b1d7 differs from M3's d5f6775 in the setup row taken out of
``signoff/pending``, M3's figures in ``runs/signoff.csv``, the clock tree
script's settings for the 1 GHz grade (which the 900 MHz build leaves
unset), documents and run records.
Every database repeats M3 byte for byte. The SHA-256 prefixes were compared
between the two build folders:

.. list-table::
   :header-rows: 1

   * - database
     - M3 and B5
   * - ``tla_lane/6_final.odb``
     - 245ec83c7442
   * - ``tla_top/4_place.odb``
     - 347e12dc6862
   * - ``tla_top/5_cts.odb``
     - af6c4942cb80
   * - ``tla_top/5_2_route.odb``
     - f4085aa52533
   * - ``tla_top/5_3_eco.odb``
     - 10f04f5fd4ca
   * - ``tla_top/5_6_setup.odb``
     - 30a8a4e75be8
   * - ``tla_top/6_final.odb``
     - 59e97fa4a7ae

The figures are therefore M3's:

.. list-table::
   :header-rows: 1

   * - figure
     - tla_lane
     - tla_top
   * - setup at SS (sign-off)
     - +46.72 ps
     - +4.94 ps, merge count to ``u_evt_ram0`` write data
   * - hold at FF (sign-off)
     - +7.25 ps
     - +3.09 ps
   * - flat timing of the top (own check)
     -
     - setup +4.94 ps at SS, hold +28.44 ps at SS and +3.09 ps at FF
   * - power in the workload (estimate)
     - 31.5 mW
     - 141.3 mW
   * - cells after routing, all on the restricted list
     - 16,459
     - 25,248
   * - hold buffers, SLVT cells
     - 2.27% of cell area, 10 cells (0.06%)
     - 2.57% of cell area, 234 cells (0.93%)

Our own checks passed in the same run: scan shift of the lane (4 chains,
3,841 flops) and of the top (21 chains, 22,162 flops), the four-state
simulation of both levels, flat timing at SS and FF, budgets, the hand-off
reads of GDS and of both levels at SS, TT and FF, and the floorplan and
scan targets of both levels.

The top's first ECO round stopped once on DRT-1231 at
``u_ingress2.entry_data[604]$_DFF_P_/SE``, routed the named net again and
finished, as in M3. It took 74 min against M3's 63 min, with the same
database, so the run as a whole took 25 min longer than M3.

Not run or not checked
----------------------

* The layout picture in the README was drawn from M3's final database, which
  is byte-identical to B5's. ``make picture`` was started in B5's folder
  afterwards without ``ROUTE_THREADS=14``, so the stage runner began the
  lane's detailed route again, and it was stopped before it wrote anything.
* The event macros' clock skew of M2 stands (the worst setup path of the
  top is still a merge count to ``u_evt_ram0``).
