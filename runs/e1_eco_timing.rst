E1: ECO rounds against sign-off timing
======================================

In run T4 the top's second ECO round (``flow/eco_top.tcl``, shift mode) read
+10.5 ps of hold at FF after its own extraction, where sign-off read
-1.19 ps on ``u_evt_buffer.g_stage[1].data[12]$_DFF_P_/SI``. We reproduced both
figures on the same database, in one session modelled on the round and one
on sign-off's own STA script, and changed one factor at a time.

Cause
-----

The kit's sequential libraries put a condition on the clock gates' CLK to
GCLK arcs::

   when : "(ENA) + (!ENA * SE)";

Sign-off reads copies of the views without it. With ``scan_en`` held at 1 in
the shift mode, OpenSTA passes no edge through such an arc, so every register
behind a clock gate was untimed in the round. The round's session gave "No
paths found" for the endpoint above and a worst of +10.49 ps elsewhere.

A second, smaller difference: the SDC picks the port budgets' reference pins
from the clock arrivals while it is read. Read before the parasitics, as the
rounds did, it picked other pins than sign-off, which moved hold at SS by
1 ps and setup at FF by 9 ps.

The parasitics were not a cause: the flow's SPEF and sign-off's differ only
in their date line. Loading several corners in one session, derates,
uncertainty, propagated clocks and the lane views gave the same figures.

Fix
---

``flow/eco_common.tcl`` reads run-time copies of the views without the
condition (``eco_read_liberty``), and both rounds read the SPEF per corner
before the SDC and again after it. The round then repairs against this
timing; in the test on the T4 database it found 40 hold endpoints instead of
4 and inserted 38 buffers.

.. list-table:: Round 2's own timer on its database, against sign-off on 6_final (T4)
   :header-rows: 1

   * - figure
     - round before
     - round after the fix
     - sign-off
   * - hold at FF, shift
     - +10.49 ps
     - -1.188 ps
     - -1.188 ps
   * - hold at SS, shift
     - +45.05 ps
     - +26.116 ps
     - +26.116 ps
   * - hold at TT, shift
     - not reported
     - +10.317 ps
     - +10.317 ps
   * - setup at SS, func
     - +34.16 ps
     - +33.876 ps
     - +33.792 ps
   * - setup at FF, func
     - +306.83 ps
     - +297.93 ps
     - +297.345 ps

The setup residual of up to 0.6 ps comes from loading several corners in one
session; with FF alone the timer gives +297.345 ps.

Not done
--------

The whole second round with the fix was started on a copy of T4 but had not
finished detailed routing when the work moved to the rebuild, so there is no
sign-off figure on its result. The other stages still read the kit's views
with the condition, which matters only in the shift mode.
