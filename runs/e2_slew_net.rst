E2: the slew miss on one crossbar select net
============================================

Run T4 left 27 pins over the 320 ps slew limit at sign-off, worst
``_19836_/B1`` at 338 ps, all on ``net3938``, where a BUFx16f
(``wire3941``) drove 99 loads over 14.5 x 21.3 um.

Diagnosis
---------

The net is ``u_xbar0.grant[1]``, the select of the crossbar's request data
AND-OR mux toward lane 0, with 192 select pins. It is combinational, from
``head_request[4]``, ``u_xbar0.credit_available`` and the priority registers.
Timing-driven placement put a BUFx8 in front of 103 of its loads. The first
ECO round saw the routed slew miss and put the BUFx16f in front of 99 loads,
judging the new net by a wire load model, since a new net has no extracted
parasitics. After rerouting the net read 338 ps. The second round's
``repair_design`` estimated it at 97 ps at the worst pin, inside the limit
even with its 8% margin, so it left the net alone. The slew is in the wire
(12.5 kOhm over 369 segments), so a larger driver would not help. No fanout
limit was set and no dont_touch applied.

A fanout limit of 32 in the flow SDC was tried at placement and dropped:
repair then buffered 119 nets, partly with HB3xp67 delay cells on the grant
path, and setup at placement fell from +79 to -178 ps.

Fix
---

After ``repair_design``, each ECO round splits every net that is still over
the limit on extracted parasitics by location into groups of at most 32
loads (``eco_split_slow_nets`` in ``flow/eco_common.tcl``). A buffer or
inverter driver is copied for each further group and placed at the group's
middle, so the logic depth stays; any other driver gets a BUFx8 for each
group. On the T4 database ``net3938`` split into groups of 26, 26, 26 and 25
loads in boxes of about 14 x 3 to 9 um. Three more nets were near the limit
there (292, 290 and 300 ps). The placement of the top at ``SKID_DEPTH`` 4 has
about 30 nets of 65 to 114 loads behind placement buffers, which the split
handles if they end over the limit.

The fix is judged by the rebuilt top's sign-off; at the time of writing no
routed top had been through it.
