G6: the 1 GHz grade on the late-SYN RTL, and the top's gated clock branches
============================================================================

Run G6 is one ``make grade`` of commit 6d7ca77 in a fresh clone, started
beside run M2 at the lowest priority on 2026-12-26 (UTC):

.. code-block:: text

   make grade THREADS=8 ROUTE_THREADS=14 SIGNOFF_FLAGS="--release --record"   05:57 to 10:06 (stopped)

The lane's sign-off refused the pair of flags (a release run follows a run
that records), so ``tla_lane_1000`` has a finished database and no sign-off
in this run. The top was routed and went through its first ECO round. The
run was stopped by hand in the shift round, because two detailed routers
held 44 of the machine's 47 GB.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - tla_lane_1000 setup SS / hold FF (ps)
     - tla_top_1000 setup SS / hold FF (ps)
     - top cells
   * - placement
     - +79.15 / +5.37
     - +20.14 / +5.36
     - 23,110
   * - clock tree
     - +13.17 / +5.22
     - -9.97 / -15.66
     - 26,766
   * - global route
     - +10.26 / +8.00
     - +1.19 / +2.04
     - 27,042
   * - detailed route
     - +13.70 / +3.87
     - -57.84 / -11.84
     - 27,042
   * - first ECO round
     - +7.58 / +6.94
     - -57.96 / +0.09
     - 27,119

Both routes left no marker and global routing no overflow. Hold buffers
came to 2.2% of the lane's cell area and 3.7% of the top's.

The lane's sign-off was run afterwards on G6's database, without flags
(``signoff run signoff/tla_lane_1000.toml -j 4``, 15:11 to 15:28). Every
check passed except the comparison with the record of G5:

.. code-block:: text

   fail setup_slack_ns: 0.007581, recorded as 0.033998 (within 0.02)
   SIGNOFF FAIL tla_lane_1000 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: setup +7.58 ps at SS, hold +6.94 ps at FF, 34.1 mW in the
workload, 15,221 cells after synthesis. The lane of the present RTL needs
a recording run of its own before a release run.

The top's five worst paths after the detailed route start at the record
merge's counts and end at the event staging (``g_stage[0]`` to
``g_stage[3]``), -30.8 to -57.8 ps. The worst:

.. code-block:: text

   Startpoint: u_rec_merge.g_lane[3].count[0]$_SDFF_PN0_
   Endpoint: u_evt_buffer.g_stage[2].data[9]$_DFF_P_
    376.27 ^ clkbuf_regs_0_clk/Y            (after eleven delaybuf_19..29)
    476.44 ^ u_rec_merge.g_lane[3].count[0]$_SDFF_PN0_/CLK
   1223.56 ^ clkbuf_leaf_1_east_clock4141/Y
   1259.21 ^ u_evt_buffer.g_stage[2].u_gate.u_icg/GCLK
   1343.37 ^ u_evt_buffer.g_stage[2].data[9]$_DFF_P_/CLK
    -57.84   slack (VIOLATED)

At global route the same path had +1.19 ps. Between the two, the data
path grew by 32 ps (an ``OAI22x1`` driving a long wire, 135 to 164 ps),
and the capture clock fell by 35 ps while the launch clock fell by 10 ps.

Cause
-----

The tree builder takes each clock gate for a macro. It builds the gates
of a region a tree of their own, with clusters up to 264 um across, and
pads the free-running registers' tree with delay buffers to match the
gated branches (46 at the top, eleven in front of the east region's 127
free-running registers). Its estimate of the gates' long wires is
pessimistic, so once routed the gated branches arrive early.

The mean clock arrival of each group of registers at SS, estimated with
clock wires on M5 (as the flow does), on M7, and from the extracted
parasitics of the routed database, in ps:

.. list-table::
   :header-rows: 1

   * - group
     - M5 estimate
     - M7 estimate
     - extracted
   * - east, free-running (127)
     - 502.0
     - 477.6
     - 474.1
   * - event staging, ``g_stage[0]`` to ``[3]``
     - 462.7 to 480.8
     - 426.5 to 448.0
     - 408.2 to 446.3
   * - record merge, lane 2 entries
     - 474.8, 485.9
     - 429.0, 437.6
     - 411.3, 417.6
   * - west, free-running (1,737)
     - 472.4
     - 452.4
     - 458.1
   * - ingress entries
     - 446.8 to 484.8
     - 418.9 to 462.9
     - 433.6 to 474.2

M5 is 28 to 68 ps late in the east region and M7 within 20 ps of the
extracted arrivals there. No single wire resistance fits every group, and
the lanes' clock pins fit the M5 estimate best.

Trials (run G7)
---------------

The clock tree stages and the global route were run again on G6's placed
top in a scratch folder, at four threads, each with one change to
``flow/cts.tcl``:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - A
     - ``-no_insertion_delay``: no padding, gates among the registers
     - global route -10.56 ps (an input path); the gated registers of the east region 108 to 231 ps after its free-running ones
   * - B
     - A, and each gate moved to the ungated net that brings its registers nearest the free-running mean
     - gated groups spread from 265 to 423 ps, gates hung up to 165 um from their new drivers; not routed
   * - D
     - clock wires estimated on M7
     - 37 delay buffers in place of 46; at the M7 estimate the event staging 28 to 33 ps before the east's free-running registers (baseline 30 to 51)
   * - E
     - D, and buffers in front of each register gate whose registers come more than 8 ps early, at the gate
     - every gated group within -13.4 to +12.7 ps of its region's free-running mean; global route -4.19 ps (a scan input to a lane), +10.32 ps on the merge to staging paths; hold buffers 2.5% (G6 3.5%)

Trials A and B were also started into the detailed route and stopped for
E. Trial E was routed whole, at six threads and the lowest priority beside
run M3 (2 h 22 min), with no marker. Its worst path is G6's:

.. code-block:: text

   setup SS wns -65.03 tns -681.24     hold FF wns -11.63 tns -405.03
   463.87 ^ u_rec_merge.g_lane[3].count[0]$_SDFF_PN0_/CLK   (G6 476.44)
   1247.08 ^ gate_pad_44155/Y
   1365.30 ^ u_evt_buffer.g_stage[2].data[9]$_DFF_P_/CLK    (G6 1343.37)
   1378.20   data arrival time                             (G6 1348.43)

The padding took 34 ps off the skew of the path (the capture flop 98.6 ps
before the launching one, against 132.9 ps in G6), but the data path came
out 42 ps slower: after the clock tree stage's repair the last ``AO21x1``
drives the wire to the staging alone (165.0 ps against 77.1 ps), where G6
had two buffers in front of it. The data path is about 900 ps at SS, most
of it in the select of the 4:1 merge and the wire from lane 3's record
skid in the north to the staging at mid-height, and it needs about 60 ps
more than this trial gives. The hold misses at the detailed route are
APB readout register pairs, which the ECO rounds repair.

Fix and what is left
--------------------

The grade's top now runs its clock tree with trial E's settings
(``TOP_CTS_VARS`` in ``mk/grade.mk``: ``CTS_CLOCK_LAYER=M7`` and
``CTS_GATE_PADDING=1``), because they take the gated branches' skew out
at its cause. The 900 MHz grade does not set them. With the new script,
the clock tree stages of the 900 MHz top, run again on run M3's placed
database at eight threads, wrote databases byte for byte equal to M3's
own.

The merge to staging paths still miss by about 65 ps after the detailed
route, from the length of their data path. A change to the merge is the
next step: the head valid flags can be registered from the next count,
which takes the count decode, part of the five gates (212 ps) between the
count flop and the select's buffer, out of the cycle without moving any
port cycle, as a patch of the grade with its own review row. Not done in these runs: the top's ECO rounds after trial E,
its sign-off, flat timing and the grade's own checks, and a recording
sign-off of the lane.
