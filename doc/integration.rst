Integrating tla_top
===================

``tla_top`` is the GTP-U tunnel loss analyzer as one hard block.
It takes one 192-bit descriptor per packet on each of four links, steers
each tunnel by its TEID to one of four analysis lanes, and sends 64-bit loss
events east toward the host DMA.
Configuration and context readout go through an APB3 slave on a clock of
its own.
The block is built on ASAP7 with the restricted cell list, at 900 MHz at SS
(0.63 V, 100 C).
It contains four instances of the hardened partition ``tla_lane``
(``u_lane0`` to ``u_lane3``), each with eight fakeregfile_128x64 macros, and
two fakeram_256x64 macros of its own for the event buffer.
Port behavior, formats and registers are given in the interface
specification (Interface of the tunnel loss analyzer), and the sizes below
are derived in the plan (Design of the tunnel loss analyzer).

Both levels are signed off in release run B5 of 1.1.1, one
``make release`` from a clean checkout, in which both give ``SIGNOFF PASS``
and the project's own checks pass. The README's table under Targets and
results holds the measured figures.

Outline and pins
----------------

The die is a 1.5:1 rectangle with its long edges west and east, 198.72 x
298.08 um (runs M1 to M3).
The lanes (132.192 x 66.960 um each, runs M1 to M3) stand in one column in R0 with
``u_lane0`` in the south, between a dispatch region in the west and an event
region in the east.
The plan's section Floorplan gives the arithmetic and a sketch.

=============== ============================================================= ================ ===== =======
interface       ports                                                         side             layer count
=============== ============================================================= ================ ===== =======
links 0 to 3    ``desc<i>_valid``, ``desc<i>_ready``, ``desc<i>_data[191:0]`` west, beside     M4    4 x 194
                                                                              ``u_lane<i>``
clock and reset ``clk``, ``rst_n``                                            west, mid-height M4    2
events          ``evt_valid``, ``evt_ready``, ``evt_data[63:0]``              east, mid-height M4    66
APB             ``pclk``, ``presetn``, ``apb_paddr[11:0]``, ``apb_psel``,     south            M5    83
                ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``,
                ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
test            ``scan_en``, ``test_mode``, ``scan_in[20:0]``,                south            M5    44
                ``scan_out[20:0]``
total                                                                                                971
=============== ============================================================= ================ ===== =======

A desc group spans the height of its lane less 1 um at each end, and the
mid-height pins sit in the channel between ``u_lane1`` and ``u_lane2``.
The pin placer picks the positions inside each range, at least one track
apart, so the GDS is the reference for coordinates.
Every data port has a BUFx4_ASAP7_75t_R between the pin and the logic, and
the clock pins go straight to the tree.
Every ``clk`` port is registered at the boundary except ``evt_ready``, which
acts in the same cycle on the load enables of the output skid.
The top routes signals on M2 to M7 and the clock on M4 to M7, and M8 and M9
carry power only.
Over the lanes M7 holds power straps with no signal track between them, and
the lanes block M1 to M6, so no net crosses a lane.

Clocks
------

======== ================ ================== ============ ======================================
clock    pin              func period        shift period logic
======== ================ ================== ============ ======================================
``clk``  west, mid-height 1.111 ns (900 MHz) 10 ns        everything except the APB slave
``pclk`` south            10 ns              10 ns        APB slave, asynchronous to ``clk``
======== ================ ================== ============ ======================================

Setup uncertainty is 33 ps and hold uncertainty 8 ps on both clocks.
Cells and nets get 5% OCV, and the SRAM macros 10% because their views are
typical only.
Setup and hold are signed off at SS and FF (hold also at TT), and power and
static IR drop at TT (0.7 V, 25 C).
The top's tree has a root buffer for each region, and the lanes hang on a
trunk buffer of their own beside the clock pin, balanced against the
insertion delay that the lane's Liberty views report.

Resets
------

Both resets are active low, and either can be asserted alone, in any order,
at any time.
Each enters through a ``tla_reset_sync``, which asserts asynchronously and
releases after two edges of its clock.

``rst_n`` is synchronized on ``clk`` and then registered once for each lane.
It clears the tables, the counters, ``CLASS_EN`` and the descriptors and
events in flight.
Each lane then writes all 128 rows of its macros (128 cycles) before it
hands its credits to the top, and ``desc<i>_ready`` stays low until every
lane has done so.
APB accesses that need ``clk`` complete with ``apb_pslverr`` until
``STATUS.ready`` reads 1, so the host polls ``STATUS`` after a reset.
``desc<i>_ready`` and ``evt_valid`` are each a register ANDed with the
synchronizer's output, and ``apb_pready`` likewise on ``pclk``, so each
falls with its reset pin and no transfer is taken at the first edge of a
reset.

The stall counters ``DESC_STALL<i>`` at 0x070 + 4i count the cycles in which
``desc<i>_valid`` is high and ``desc<i>_ready`` low.
They are cleared by ``rst_n`` alone and count the lanes' initialization as
well, because ``desc<i>_ready`` is low throughout it.
In release 1.0 these words are unmapped and answer with ``apb_pslverr``.

``presetn`` is synchronized on ``pclk``, and a second synchronizer brings it
onto ``clk``, where it clears the pending APB access.
Only the APB slave returns to idle.
Configuration, counters, tables and traffic carry on, and an access may
start in the first ``pclk`` cycle after release.

In func mode each reset pin is bounded by a maximum delay of 1,111 ps with
no hold check, which keeps the spread of assertion within one ``clk`` period.
The bound also covers the paths from ``rst_n`` through its synchronizer to
``desc<i>_ready`` and ``evt_valid``.

Port budgets
------------

Budgets count from the layout's mean clock arrival, not from the clock pin.
Every input is driven by a BUFx4_ASAP7_75t_R, every port carries 5 fF, and
every minimum delay is 0.

===== ======================================================== ======== ========= ==========
mode  ports                                                    clock    input max output max
===== ======================================================== ======== ========= ==========
func  ``desc<i>_*``, ``evt_*``                                 ``clk``  500 ps    450 ps
func  ``scan_en``, ``test_mode``, ``scan_in[19:0]``,           ``clk``  500 ps    450 ps
      ``scan_out[19:0]``
func  ``apb_*``, ``scan_in[20]``, ``scan_out[20]``             ``pclk`` 5 ns      5 ns
shift ``apb_*``, ``scan_in[20]``, ``scan_out[20]``             ``pclk`` 2.5 ns    2.5 ns
shift every other input and output                             ``clk``  2.5 ns    2.5 ns
===== ======================================================== ======== ========= ==========

The top gives its neighbors 500 ps of the cycle on inputs and 450 ps on
outputs at the desc and evt ports.
The lane in turn leaves the top 450 ps before its inputs and 400 ps after
its outputs (the plan, section Lane port budgets).
The top can live with 50 ps less than a neighbor because its side of every
lane path is registers of known delay, and the 50 ps goes to the lane, whose
``rec_ready`` drives the FIFO pop without a register.
The APB ports get half the ``pclk`` period, and every port in shift a
quarter of the shift period.
Because the reference lies inside the layout, the chip's flops on these
paths must be clocked near the block's mean arrival for the budgets to hold.

The reference comes from ``at_mean_arrival``, a Tcl procedure of the
installed sign-off tool.
Each mode's SDC sources ``common.sdc`` from its own folder, and
``common.sdc`` sources ``/opt/signoff/sdc.tcl``, which defines it.
The procedure picks the reference pin from the clock arrivals while the SDC
is read.
A team without it must replace each call with its own reference.
Note three things when reading the SDCs:

* Read the SPEF before the SDC, and again after it. Read before the
  parasitics, the procedure picked other pins on the database of run T4 (run
  E1), which moved hold at SS by 1 ps and setup at FF by 9 ps.
* Set ``::clock_tree_built`` to 1 before ``read_sdc``, as
  ``scripts/read_views.tcl`` does, because the layout's clock is routed and
  propagated.
* Timed flat, the mean takes in the lanes' registers. In run T6 the pin then
  became a lane flop at 358.9 ps against a capturing ingress leaf at
  432.6 ps, and flat hold at SS read -0.66 ps where sign-off, which times
  the lanes by their views, passed. Paths from input ports on ``clk`` now
  keep 12 ps of hold at the top for this (run T7).

The APB clock
-------------

``pclk`` is asynchronous to ``clk`` and runs at 100 MHz.
Apart from ``ID``, every register lives in the ``clk`` domain and is reached
through a four-phase request and acknowledge handshake, not through toggles.
Each of the two signals passes a two-stage ``tla_sync2`` into the other
domain.
``request`` rises with the request bank (address word, data, write flag and
token) loaded, and falls when the acknowledge arrives.
``acknowledge`` rises at the ``clk`` edge that loads the response bank, and
falls once the synchronized request is low.
Each bank is held from its handshake signal's rise until the other side has
answered.
In func mode each direction between the clocks has a maximum delay of
1,111 ps with clock latency ignored, and hold between them is false.
A bank's path is thus bounded to 1,111 ps, while its handshake signal passes
two flops of the receiving clock, so the bank is stable when it is taken.
In shift mode the bound is one shift period, since the flops load SI and no
chain crosses between the clocks.
The wait states that the handshake costs are given in the interface (APB
registers).

Test
----

=================================== ======================= ========
``scan_in`` and ``scan_out`` bits   chains                  clock
=================================== ======================= ========
4k to 4k+3                          four in ``u_lane<k>``   ``clk``
19:16                               four in the top         ``clk``
20                                  one in the top          ``pclk``
=================================== ======================= ========

The chains are stitched by location after placement and balanced in length
within a clock.
Every flop except those of the reset synchronizers is a scan flop.
The scan flops are SDFH cells, whose QN output inverts, and the scan chain
report of the build (``build/tla_top/reports/scan_chains.txt``, not part of
the hand-off) gives the length and the number of inversions of each chain.
``scan_out`` is gated by ``scan_en`` and stays at 0 in functional mode.

``scan_en`` selects the shift path and is also the test enable of every
clock gate, so in shift all gates are open and the macros see every edge.
``test_mode`` takes both resets straight from their pins, past the
synchronizers, so that scan controls the reset.
The lane has no reset synchronizer and does not read ``test_mode``, which it
keeps only to match the top's scan ports.
Two modes are constrained, func with ``scan_en`` and ``test_mode`` at 0 and
shift with both at 1.

Power
-----

The top has no supply pins.
It is fed from bumps onto its M9 straps, and down through M8 and M7 onto the
M6 straps of each lane.
The scripts set this grid (sizes in um):

===== ================ ===== ======= ===== ========================================================
level layer            width spacing pitch use
===== ================ ===== ======= ===== ========================================================
both  M1, M2           0.018         0.54  followpins on the rows
both  M5               0.12  0.072   5.4   vertical straps, on a 2.7 pitch over the SRAM macros
both  M6               0.288 0.096   5.4   horizontal straps, in the lane also its supply pins
top   M7 off the lanes 0.544 0.48    10.8  vertical straps between the top's signal wires
top   M7 over lanes    0.544 0.096   1.28  power only, V6 arrays (cut pitch 0.078) on the lane pins
top   M8               2.0   1.0     6.0   power only
top   M9               1.6   2.4     8.0   power only, fed from the bumps (V8 cut pitch 0.114)
===== ================ ===== ======= ===== ========================================================

The lane's abstract draws its M6 straps as the pieces between its V5 vias
(336 pin shapes per rail), where its current rises from M5.
We draw them this way because the static analysis ties a block's current to
the middle of each pin shape, and whole straps put it on the lane's centre
line.

The IR analysis assumed bumps on a 50 um lattice for each rail, with VSS
offset by 25 um in x and y.
A 16 um pad feeds the M9 straps of its rail that lie wholly under it, at
five points along the pad.
``flow/pdn_top.tcl`` writes these feed points, and
``signoff/tla_top.bumps.toml`` keeps a copy for sign-off, which
``make top-pdn`` compares against the grid.
On this die the copy holds 24 VDD and 15 VSS bump sites, and the IR figures
below hold for this model only.

The 3% static drop limit is split into 0.75% for the lane (5.3 mV) and
2.25% for the top (15.8 mV), because the drops of the two levels add along
the supply path and each level measures only its part.
The lane read 0.26% on VDD and 0.25% on VSS, and the top 0.90% and 0.85%
(run M3).
Both are estimates, as the next section explains.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/`` and
reads every one of them back.

============== ======================================================================================
folder         files
============== ======================================================================================
``tla_lane/``  ``tla_lane.gds``, ``tla_lane.lef``, ``tla_lane_SS.lib``, ``tla_lane_TT.lib``,
               ``tla_lane_FF.lib``, ``tla_lane.v``, ``tla_lane_SS.spef``, ``tla_lane_TT.spef``,
               ``tla_lane_FF.spef``, ``tla_lane.func.sdc``, ``tla_lane.shift.sdc``, ``common.sdc``
``tla_top/``   ``tla_top.gds`` (with the lane's layout placed four times), ``tla_top.v``,
               ``tla_top_SS.spef``, ``tla_top_TT.spef``, ``tla_top_FF.spef``, ``tla_top.func.sdc``,
               ``tla_top.shift.sdc``, ``common.sdc``
``cells/``     ``allowed.txt``, ``dont_use.txt``, ``removed.tsv``
============== ======================================================================================

The lane's LEF and Liberty come from ``flow/abstract_lane.tcl``, one OpenROAD
session per corner on the routed database and that corner's SPEF, so no view
takes another corner's delays.
The session reads the lane's flow SDC (the func constraints with ``scan_en``
and ``test_mode`` left free) with ``set_driving_cell`` turned into a no-op.
Otherwise ``write_timing_model`` would count the driving cell into every arc
and make hold at the top look better than it is.
The LEF is written in the SS session.
There is no LEF or Liberty of ``tla_top`` itself, and the SRAM views come
from the kit's asap7 platform, not from the hand-off.

Each view is read back once:

* ``scripts/read_gds.py`` opens both GDS files in KLayout and checks that
  each has one top cell named after its level, and that ``tla_top.gds``
  places ``tla_lane`` four times at the size of ``tla_lane.gds``.
* ``scripts/read_views.tcl`` runs one OpenROAD session per level and corner,
  with the func SDC at SS and TT and the shift SDC at FF. It reads the LEFs
  and Liberty (the lane's too, for the top), links the netlist, requires
  four lanes in the top, fails on any loaded net without parasitics, and
  reports worst setup and hold.
* ``scripts/check_cells.py`` checks both netlists against the hand-off's own
  ``allowed.txt`` and ``dont_use.txt``.

fakeram_256x64 and fakeregfile_128x64 have typical-only views, so the same
Liberty serves every corner and the SDCs derate the macros by 10% both ways.
Timing through the macros, every power figure and both IR figures are
therefore estimates.
Sign-off models each fakeregfile_128x64 at 1.5 mW and each fakeram_256x64 at
2.0 mW, and the workload drew 31.5 mW per lane and 141.3 mW for the top
(run M3).

Restricted cells
----------------

Manufacturing approved a restricted cell list, and both levels close on it
in synthesis, sizing, the clock tree, hold repair and every ECO.
``scripts/restricted_cells.py`` (``make cells``) builds it from the installed
ASAP7 Liberty at build time and only removes cells:

* every cell of half drive or less (xp5, xp33, xp25 and smaller),
* every AOI or OAI with a three-high stack (AOI211, OAI33 and the like, and
  chained names such as A2O1A1I by their folded stacks),
* every SLVT flop, latch and clock gate.

AO and OA cells stay, and so do fill, tap and decap cells and the macros.
The script writes ``allowed.txt``, ``dont_use.txt`` and ``removed.tsv``, the
last with the rule that removed each cell.
A final netlist may hold no off-list instance, hold buffers must stay under
8% of cell area, and SLVT cells at most 25% of cells.

Rebuilding
----------

The flow needs the installed ``signoff`` command, Yosys with ``read_slang``,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and GNU
make.
The ASAP7 kit and the OpenROAD flow's asap7 platform are read from
``$FLOW_HOME``.
Keep ``build/`` as a link to a cache folder.

====================== ==========================================================================================
target                 work
====================== ==========================================================================================
``make ci``            sign-off groups without layout, model tests, self-tests, the lane through global placement,
                       the floorplan check and the early checks
``make handoff``       both levels to GDS, the lane's views, and the hand-off with its read-back
``make signoff``       both levels to GDS with ``signoff run`` on ``tla_lane`` beside the top's flow, then
                       ``signoff run`` on ``tla_top`` beside ``make handoff`` and ``make checks-final``
``make release``       ``make signoff`` with ``signoff run --release``, where nothing may be open
``make checks-final``  scan shift, four-state reset, flat timing at SS and FF, budgets, floorplan and scan targets
``make grade``         the 1 GHz grade: both levels to GDS, ``signoff run`` on ``tla_lane_1000`` and
                       ``tla_top_1000``, the hand-off in ``build/handoff_1.2/`` and the project's checks
``make grade-release`` ``make grade`` with ``signoff run --release``
``make skid-sweep``    the workload at each ``SKID_DEPTH`` from 1 to 4
``make model``         the Murphi protocol models
====================== ==========================================================================================

A full rebuild takes hours and runs outside CI.
The release run is ``make release THREADS=8 ROUTE_THREADS=14``:
``THREADS`` sets the thread count of every stage, and ``ROUTE_THREADS``
(default ``THREADS``) that of the detailed router alone, in the routing and
ECO stages.
The stages repeat exactly at a fixed ``THREADS``.

The 1 GHz grade
---------------

Release 1.2 is a second speed grade of the same block for a chip whose
header parser runs at 1 GHz. It has the function and the ports of the
900 MHz grade, the same outline, pins, floorplans,
grids and budgets at the top's ports, and it is built again from synthesis
at 1.000 ns at SS as ``tla_top_1000`` with four instances of
``tla_lane_1000``. The module names stay ``tla_top`` and ``tla_lane``, so
the hand-off views keep their names, and the folder tells the grades apart.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - 900 MHz grade
     - 1 GHz grade (1.2)
   * - ``clk`` at SS
     - 1.111 ns
     - 1.000 ns
   * - ``desc`` and ``evt`` budgets, APB, shift
     - 500 ps in, 450 ps out, 5 ns, 10 ns
     - the same
   * - hand-off folder
     - ``build/handoff/``
     - ``build/handoff_1.2/``
   * - lane's ``rec_ready`` budget (inside the block)
     - 450 ps
     - 300 ps
   * - macro power models of the sign-off
     - 1.5 and 2.0 mW
     - 1.67 and 2.23 mW
   * - build
     - ``make signoff``, ``make release``
     - ``make grade``, ``make grade-release``

Inside the top, each ingress has one skid slot more than ``SKID_DEPTH``
(five instead of four), so that the crossbar's grant no longer reaches a
clock gate enable. Nothing changes at the ports: ``desc_ready`` follows the
same count, and every port cycle is as in the 900 MHz grade.

The grade closes timing with SLVT logic and, where a path needs them, LVT
flops and clock gates, which the restricted list allows. SLVT cells draw
more leakage, which the power figures include. Power rises with the clock
and the scaled macro models. The grade's figures are in the README's table
under Targets and results, with the runs that measured them.

Open items
----------

The README lists the known weaknesses under Known weaknesses, and
``signoff/pending`` holds every open sign-off item with its figures.
These matter for integration:

* Hold at FF has +3.09 ps at the top and flat (run M3), on a scan path.
  The SI paths of the top are short by design and were mended by delay
  cells in the last ECO round.
* Flat timing reads the port budgets from a mean clock arrival that takes in
  the lanes' registers (see Port budgets). In run M1 it was about 9 ps
  earlier at SS than the top's own reference, and the last ECO round holds
  input-port paths on ``clk`` to 12 ps of hold for that reason. In run M2
  it was 14.3 ps later, and the input path ``desc2_valid`` to
  ``head_request[8]`` read -16.57 ps flat against -2.34 ps at the top.
  The setup ECO stage now takes input-port paths to 20 ps, and in run M3
  they had +30.16 ps at the top and the flat check passed at +4.94 ps.
* The static IR analysis reads each lane as one node tied to all its pin
  pieces, which is optimistic for the lanes. The drop inside a lane is
  covered by the lane's own sign-off.
* An ECO round can stop with DRT-1231 at a pin of an untouched net, and the
  retry costs about a full detailed route (1 h 34 min in run T6 on 8
  threads, 35 min in run B2 with the router on 14).
* Release 1.0 (tag ``1.0``, commit 6d4e62c) comes from run B2,
  ``make release THREADS=8 ROUTE_THREADS=14`` from an empty ``build/``:
  ``SIGNOFF PASS`` at both levels under the release bars in 3 h 45 min,
  with the hand-off read back and the project's checks passing.
  That the router's thread count leaves its result unchanged was shown
  byte for byte on the lane's routed database only; the top was compared
  by its figures.
