T4: second ECO round at the top in the shift mode
=================================================

The build folder was lost with the machine, so both levels were built again
by make from the committed files at THREADS=8.
The lane came out as in L6 (setup +35.40 ps at SS, hold +7.48 ps at FF,
16,335 cells) and its whole run ended ``SIGNOFF PASS tla_lane`` with 28
checks passed (L7, not recorded again since its figures equal L6's).

Three of the T3 misses came from the first ECO, which repairs under the flow
SDC.
That SDC declares the reset release synchronized, so the removal check that
the shift mode makes at the synchronizers' reset pins never reached the
repair, and the clock leaves of the event buffer were left as the tree
builder made them.
A second ECO stage (``flow/eco_top.tcl``, ``make top-eco-shift``) now reads
the shift SDC and the first round's extraction, with TT loaded for the clock
pins.

Clock leaves
------------

The 63 clock pins over 60 ps at TT in T3 sit on the gated clocks of the
event buffer's four stages.
Each leaf driver was placed at one point with its loads along 75 um of the
east region, so the wire alone took 26 ps and the slew went from 10 ps at
the driver to 80 ps at the far flops (placement estimate).
A bigger driver does not help there.
The ECO cuts each such leaf in two along its long side and puts a BUFx16f
at the middle of each half.

Sign-off
--------

.. code-block:: text

   before: min slack SS -27.97 FF -22.73, removal at the synchronizers -27.97, endpoints below 0: 4, slew violators 29
   after: min slack SS 45.05 FF 10.49, removal at the synchronizers 13.43, endpoints below 0: 0, slew violators 29
   clock nets over 60 ps at TT: before 7, after 0 (9 driver changes)

``signoff run signoff/tla_top.toml --record`` on the finished database:

.. code-block:: text

   fail slew/func/SS: 27 pins over; worst _19836_/B1 0.3375 ns (at most 0.32)
   fail hold/func/FF: -0.001188 ns (at least 0), u_evt_buffer.g_stage[3].data[12]$_DFF_P_/QN to u_evt_buffer.g_stage[1].data[12]$_DFF_P_/SI; 1 of 9496 endpoints miss
   fail drop/VDD: 5.6971 % (at most 2.25), 39.9 mV at u_lane2 (108.864, 187.197)
   SIGNOFF FAIL tla_top (not signed off): 25 passed; failed: slack, clocks; open: ir, electrical

Clocks failed only on the pending rows for clock slew, which no longer
fails, and slack also on the rows for removal, which is now met.
Those rows are taken out of ``signoff/pending``.

.. image:: img/tla_top_final.png
   :width: 300

.. list-table::
   :header-rows: 1

   * - figure
     - T3
     - T4
   * - setup slack at SS, func
     - +34.4 ps
     - +33.8 ps
   * - hold slack at FF
     - -0.03 ps
     - -1.19 ps (one scan endpoint)
   * - removal in shift at SS
     - -30 ps
     - met
   * - clock pins over 60 ps at TT
     - 63
     - 0 (worst 58.6 ps)
   * - clock skew, port skew
     - 83 ps, 36 ps
     - 98 ps, 36 ps
   * - pins over the 320 ps slew limit at SS
     - 27
     - 27
   * - static IR drop VDD
     - 5.70%
     - 5.70%
   * - power in the workload (TT)
     - 253 mW
     - 253 mW

The hold miss is new.
Splitting the leaves put the capturing flops of one stage a buffer later,
and the round's own timer read +10.5 ps after its extraction while the
finish stage and sign-off read -1.19 ps; we have not found why the two
differ.
The 27 slew pins are all B1 inputs on one net (net3938), driven by a
BUFx16f with 99 loads over 14.5 x 21.3 um, which repair_design left in both
rounds.

The own checks on the final netlists (``make checks-final``): scan shift
passes through the lane's 4 chains and the top's 21 (19,622 flops), the
four-state simulation finds no unknown control output at either level, the
budgets pass (top hold buffers 2.47%, SLVT 181 cells or 1.01%, no off-list
cell), and flat timing passes at SS (setup +22.9 ps, hold +26.1 ps) and
misses hold at FF by the same 1.19 ps.
The floorplan check of the top was not reached in that make run, because
the flat timing failure stopped it; run on its own afterwards
(``make check-floorplan-top``), it reports the floorplan and scan targets
met.

IR drop
-------

The worst point of both rails is the centre of a lane.
u_lane2 spans x from 43.2 to 174.5 um, so 108.864 um is its middle.
The analysis (OpenROAD's analyze_power_grid, which the sign-off command
runs) gives each instance terminal one node at the pin's mean position and
links it to the centre of each pin shape.
The lane's supply pins are its M6 straps across the whole lane, so the
lane's current (about 84 mA a rail) enters the top grid in the middle of
each strap instead of along it.

We ran the same analysis on the placed top with only the lanes drawing
power (58.6 mW each), with the current grid and two others (study scripts
not kept in the project).

.. list-table::
   :header-rows: 1

   * - grid
     - drop at u_lane2's node
   * - M7 straps at 10.8 um (as built)
     - 51 mV
   * - M7 straps at 5.4 um
     - 41 mV
   * - M7 straps at 5.4 um, one pair over the lanes' centre line
     - 40 mV

None of these comes near the 15.75 mV of the top's share.
The same study shows rows of the west and east regions at up to 278 mV of
drop while they draw no current, which a resistive grid cannot give, so we
do not trust it beyond the comparison, and the grid was left as it is.
These figures rest on the macros' power models and are estimates.
