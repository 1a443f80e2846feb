M3: one make signoff run with the mended setup ECO stage
=========================================================

Run M3 is one ``make signoff`` run of commit d5f6775, whose setup ECO
stage takes paths from input ports (commits 7921833 and d5f6775). It was
built in a fresh clone, with ``build/`` a link to an empty cache folder, at
``THREADS=8`` and ``ROUTE_THREADS=14``, on 2026-12-26 (UTC):

.. code-block:: text

   make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_FLAGS=--record   11:40 to 15:51

Every stage up to the top's last ECO round repeats run M2 byte for byte
(the lane's final database, the top's placed, clock tree and routed
databases and every stage summary are equal), so the differences below
come from the setup ECO stage alone.

The lane gives ``SIGNOFF PASS`` with M2's figures. The top meets every
target, and the project's own checks pass, flat timing and the floorplan
check included. The top's sign-off still ended in ``SIGNOFF FAIL``,
because ``signoff/pending`` held M2's row for the top's setup, and the
command fails a pending row under which nothing fails:

.. code-block:: text

   FAIL  slack        45 of 46 items passed, 185 s
        fail pending/setup/func/SS: nothing fails under the pending row tla_top:slack:setup/func/SS: remove the row
   SIGNOFF FAIL tla_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

The rows should have been taken out before the run, since the stage's
result on M2's database was known. Commit 9823ed5 empties the file.

Top: setup ECO stage
--------------------

The stage starts from the last round's database at -7.33 ps, as in M2,
and makes six swaps:

.. code-block:: text

   before: setup SS -7.33 hold FF 3.09
   after: setup SS 4.94 hold FF 3.09
   from inputs: setup SS -2.23 to 30.16, hold FF 8.19
   threshold voltage swaps 6
     _18818_ OAI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_L
     _18588_ OAI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_L
     place2305 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
     hold5587 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
     _18721_ OAI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_L
     _18853_ OAI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_L

These are the figures of the scratch run on M2's database in M2's record.

Top: sign-off and own checks
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - M2
     - M3
   * - setup at SS (sign-off)
     - -2.34 ps, ``desc2_valid`` to ``head_request[8]``
     - +4.94 ps, merge count to ``u_evt_ram0`` write data
   * - hold at FF, SS, TT
     - +3.09, +28.44, +12.57 ps
     - +3.09, +28.44, +12.57 ps
   * - flat timing at SS (setup)
     - -16.57 ps
     - +4.94 ps
   * - flat timing at FF (hold)
     - +3.09 ps
     - +3.09 ps
   * - floorplan check
     - not reached
     - channels 8.64 um south and 6.48 um between lanes, at most 10
   * - SLVT cells
     - 234 (0.93%)
     - 234 (0.93%)
   * - hold buffers
     - 2.57% of cell area
     - 2.57% of cell area
   * - power in the workload, IR drop (estimates)
     - 141.3 mW, 0.90% and 0.85%
     - 141.3 mW, 0.90% and 0.85%
   * - clock slew at TT
     - 54.2 ps
     - 54.2 ps

Apart from the pending row, every check of the top passed, and so did
every own check: scan shift of both levels (4 chains with 3,841 flops, 21
chains with 22,162 flops), the four-state simulation of both levels, flat
timing, budgets (both final netlists on the restricted list), the hand-off
reads and the floorplan and scan targets of both levels.

Sign-off after the row was taken out
------------------------------------

The clone was brought to commit 9823ed5, which empties ``signoff/pending``
and also holds the 1 GHz grade's clock tree change (commit 5fc126f), and
``make signoff`` was run again in the same folder:

.. code-block:: text

   make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_FLAGS=--record   15:52 to 16:25

The stage runner ran the clock tree stages of both levels again, because
``flow/cts.tcl`` had changed, and they wrote databases equal to M3's, so
every later stage kept its database ("inputs unchanged"). Both sign-offs
and every own check ran again:

.. code-block:: text

   SIGNOFF PASS tla_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        45 of 45 items passed, 83 s
   SIGNOFF PASS tla_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make signoff: every step ran

The recorded figures in ``runs/signoff.csv`` differ from M2's in the top's
setup slack alone (-0.002338 to 0.004939 ns).

Not run or not checked
----------------------

* M3 is not a run from a clean checkout that gives ``SIGNOFF PASS`` at
  every level at once: its own top sign-off failed on the pending row, and
  the passing sign-off above reused its databases.
* The event macros' clock skew of M2 stands (the worst setup path of the
  top is still a merge count to ``u_evt_ram0``).
