Design of the tunnel loss analyzer
==================================

The analyzer looks for packet loss in the GTP-U traffic of four 400GbE links.
For each packet, an upstream parser hands it one 192-bit header descriptor on
the port of the link that carried the packet.
Each descriptor is steered by its TEID to one of four identical analysis lanes,
so one lane always tracks a given tunnel.
The lane keeps a bearer entry for each tunnel direction and a flow entry for
each inner TCP flow, updates both for each descriptor, and decides whether the
packet shows loss and where that loss happened.
Loss leaves the analyzer as 64-bit events, which are buffered and sent east to
the host DMA neighbor.
Configuration and context readout go through a 32-bit APB port on a separate
clock.
Ports, formats, processing rules and registers are specified in "Interface of
the tunnel loss analyzer" and are not repeated here.

Levels
------

We build the analyzer on ASAP7 with the restricted cell list, at 900 MHz at SS
(0.63 V, 100 C), as two levels.
``tla_lane`` is hardened once and placed four times.
``tla_top`` holds the dispatcher, the crossbar, the event path and the APB
slave, and sees the lanes as blocks.

.. list-table::
   :header-rows: 1
   :widths: 14 24 22 40

   * - level
     - instances
     - own cells (planned)
     - macros
   * - ``tla_top``
     - 1
     - 21,239 at ``SKID_DEPTH`` 4 (run S1, first estimate 16,000)
     - 2 fakeram_256x64 (event buffer)
   * - ``tla_lane``
     - ``u_lane0`` to ``u_lane3``
     - about 15,000 each (first estimate 20,000)
     - 8 fakeregfile_128x64 (4 bearer, 4 flow)

The customer's estimate was 36,000 unique and 96,000 placed cells, and there
are 34 macros.
The one sizing parameter is ``SKID_DEPTH`` at the top (1 to 4).
After the first synthesis it was set to 4, the depth at which the whole design
comes nearest that estimate.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - unit
     - module
     - placed in
   * - ingress (4)
     - ``tla_ingress``
     - west region, at the height of the lane with the same index
   * - crossbar (4)
     - ``tla_xbar``
     - west region, beside the request pins of its lane
   * - lane (4)
     - ``tla_lane``
     - the column in the middle of the die
   * - record merge
     - ``tla_rec_merge``
     - east region, beside the record pins of the lanes
   * - event buffer
     - ``tla_evt_buffer``
     - east region, at mid-height
   * - APB slave
     - ``tla_apb``
     - south end of the west region

A descriptor on ``desc<i>`` (link ``i``, 0 to 3) is taken into the port
register of ingress unit ``i``.
The ingress mixes the TEID into a 32-bit key as the interface document
describes under "Steering", and bits 1:0 of the key select the lane.
Behind the port register sits a skid buffer of ``SKID_DEPTH`` entries, and
``desc<i>_ready`` comes from a register.
While the skid is empty, the crossbar takes the descriptor straight from the
port register.

Each lane has a crossbar of its own, which arbitrates round-robin among the
four ingress heads and a pending readout, and drives ``req_valid`` and
``req_data`` from an output register.
The lane has no ready signal.
Instead, the crossbar holds one credit for each free slot of the 16-entry
record FIFO in its lane and sends a descriptor only against a credit.
The lane returns credits on ``req_credit`` (0, 1 or 2 per cycle), and its
pipeline does not stall.

In the lane, a request passes seven stages that read both tables, update them
and classify the descriptor.
A descriptor that raises an event leaves a 64-bit record in the record FIFO,
and one that does not gives its credit back at once.

The record merge takes records from the four lanes through a two-entry skid per
lane and a round-robin 4:1, and fills in the lane field.
The event buffer behind it is a 512-entry FIFO in two fakeram_256x64 macros
(``u_evt_ram0`` holds the even entries and ``u_evt_ram1`` the odd ones),
followed by four entries of output staging and a two-entry output skid at the
evt port.
The macros are bypassed while they hold no event and no macro read is in
flight.
Events therefore see no macro latency as long as the host keeps up, and they
keep their order.
``evt_ready`` is the one input that acts in the same cycle, on the load enables
of the output skid, and everything behind the skid sees a registered ready.

The APB slave runs APB3 on ``pclk``.
Apart from ``ID``, its registers live in the ``clk`` domain and are reached
through a request and acknowledge handshake.
A context readout travels to its lane through the crossbar like a descriptor
and sees all updates issued before it, but it takes no credit.
The lane answers on its separate ``rdo`` port, which leads straight back to the
APB side, and a readout completes even while ``evt_ready`` is held low.
One readout is outstanding at a time.
Each access that needs ``clk`` carries a one-bit token, and a readout that
returns after a ``presetn`` reset no longer matches the token and is dropped.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 10 18 12 50

   * - clock
     - port
     - func period
     - shift period
     - logic
   * - ``clk``
     - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - everything except the APB slave, the four lanes included
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - 10 ns
     - APB slave, asynchronous to ``clk``

Setup uncertainty is 33 ps and hold uncertainty 8 ps.
Cells and nets get 5% OCV, and the macros get 10% because they have a typical
view only.
Setup and hold are signed off at SS and FF, and power and static IR drop at TT
(0.7 V, 25 C).
The clock enters at the middle of the west edge.
The top tree is balanced against the insertion delay that the timing views of
the lane report, and each macro clock pin hangs on the register tree behind
a clock gate of its own.
Each crossing between ``pclk`` and ``clk`` goes through ``tla_sync2`` with its
data held stable while it crosses, and is constrained by a bounded maximum
delay rather than a clock group.

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 28 40

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
     - port budgets
   * - func
     - 0
     - 0
     - ``clk`` 1.111 ns, ``pclk`` 10 ns
     - desc and evt ports 500 ps in and 450 ps out, APB ports 5 ns on
       ``pclk``
   * - shift
     - 1
     - 1
     - 10 ns on each clock port
     - 2.5 ns on each port

Port budgets count from the mean clock arrival.
Each port is driven by a BUFx4_ASAP7_75t_R and loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 10 28 30 32

   * - reset
     - synchronized by
     - clears
     - while it is asserted alone
   * - ``rst_n``
     - ``tla_reset_sync`` on ``clk``, then one register for each lane
     - tables, counters, ``CLASS_EN``, descriptors and events in flight
     - APB accesses that need ``clk`` complete with ``apb_pslverr`` until
       ``STATUS.ready`` reads 1
   * - ``presetn``
     - ``tla_reset_sync`` on ``pclk``, and a second one on ``clk``
     - the APB slave and the pending access
     - configuration, counters, tables and traffic carry on

A synchronizer asserts its reset asynchronously and releases it after two
clock edges.
Its flops are the only ones without scan, and in ``test_mode`` the resets come
straight from the pins.
All other flops have a synchronous reset or none.
After ``rst_n`` each lane writes an invalid entry into all 128 rows of its
macros, which takes 128 cycles, and only then hands its 16 credits to the top.
No descriptor is accepted until all four lanes have done so.

Lane pipeline
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - RQ
     - request register at the west edge, TEID mix recomputed for set and tag
   * - RM
     - bearer and flow set indices presented to the macro read ports
   * - RD
     - read data of both ways of both tables registered
   * - MT
     - each way replaced by the youngest write in flight to the same set and
       way, tags compared, hit, way and victim chosen
   * - UP
     - one-cycle update of both tables
   * - CL
     - loss class and event size, write-back presented to the macros
   * - EM
     - record formatted into the record FIFO, or the credit returned

The bearer table has 256 sets of two ways with 64-bit entries.
Row ``r`` of the bearer macros holds set ``2r`` in macros 0 and 1 (one way
each) and set ``2r+1`` in macros 2 and 3.
The flow table has 128 sets of two ways with 128-bit entries, and each way
spans two macros.
The bit layouts are given under "Table entries" in the interface document.

Each macro port has its own clock gate inside the wrapper (``tla_ctx_ram``),
because the macro views charge their clock energy on every edge of a clock
pin, enabled or not.
A read port is clocked only in the cycles in which it reads, and a write
port only in the cycles in which it writes, the 128 initialization writes
included.
The bearer macros of the addressed pair are read for every request.
The flow macros are read only for a descriptor with ``tcp_valid`` set and for
a flow readout, and their outputs otherwise hold the data of the last request
that read them.
That stale data reaches the flow lookup of the other requests, but it cannot
act, because a request without ``tcp_valid`` is forced to miss the flow
table, writes no flow entry and is never forwarded to the flow update of the
request behind it, and a bearer readout returns only the bearer entry.

A write computed in UP reaches its macro at the end of CL, while the macros
read synchronously at the end of RM.
The four requests behind a write therefore read stale data.
The request right behind it is handled inside UP.
If it has the same key, UP takes the result of its predecessor, and if only
the set matches, UP resolves hit and victim again against the way that the
predecessor used.
For the second, third and fourth requests behind, MT takes the state from the
UP, CL and write-back (WB) registers, matched by set and way, and the youngest
match wins.
The cycles are worked out under "Forwarding window" below.
The flow table uses the same window, and the bypass fanout reaches both macro
groups.
The design never relies on a read of a row in the cycle in which that row is
written.
The simulation model of the macro returns inverted data for such a read, so
any dependence shows up in the testbench.

The bearer update takes one cycle because descriptors of one tunnel can arrive
back to back, and each must see the result of the one before it.
With a two-cycle update the next request would reach UP before the result of
its predecessor exists, and we would have to stall it, which breaks the rate
of one descriptor per clock.
The loop that must close in one clock is the forwarded-state select, the
16-bit modular compare and the next-state select, and it sits behind the macro
read and the wide bypass muxes.
We estimate it at 750 to 900 ps against 1,078 ps (the period less the setup
uncertainty), and the loss of the three-high AOI and OAI cells makes it
deeper.
To keep it short, MT precomputes whatever does not depend on the result of the
predecessor.
For example, the sequence difference ``d`` is formed both against the
forwarded ``next_seq`` and against ``gtp_seq + 1`` of the predecessor, which is
where the predecessor leaves ``next_seq`` whenever it moves it.
UP then only selects.
The epoch and the bearer's counters work the same way.
Their stepped values are formed from the forwarded entry beside the 16-bit
compare, and the compare's result picks them, so the wider epoch makes the
loop no deeper.
A new bearer loads its epoch from an 8-bit allocation counter of the lane,
which is reset by ``rst_n`` and steps at every bearer allocation in UP.
Because it lives in UP, back-to-back allocations and the requests in the
forwarding window see the values that processing in arrival order gives.
The flow update compares the flow's epoch with the bearer's epoch from before
the bearer update.
A hole only counts behind an in-order bearer, which keeps its epoch, so the
result is the same, and the 8-bit compare runs beside the sequence compare
instead of behind it.
Tag compares against the key of the predecessor and the TCP difference ``dS``
are prepared the same way.

Loss classes
------------

.. list-table::
   :header-rows: 1
   :widths: 8 20 52 20

   * - class
     - name
     - raised when
     - size
   * - 1
     - transport gap
     - ``gtp_seq`` is ahead of the expected one
     - missing GTP-U packets
   * - 2
     - radio hole
     - uplink, GTP-U contiguous since the last forward segment of the flow,
       and ``tcp_seq`` ahead of the expected one
     - missing bytes
   * - 3
     - core hole
     - as class 2, but downlink
     - missing bytes
   * - 4
     - after-tap retransmit
     - a segment with payload lies wholly below the expected sequence and
       fills no open hole
     - retransmitted bytes

A transport gap is loss on the GTP-U path ahead of the tap.
A TCP hole over contiguous GTP-U means that the segment was lost before
encapsulation, on the radio side for uplink and in the core for downlink.
A segment that the tap has already seen, sent again, means loss after the tap.
A descriptor raises at most one event, taking the first class in the table
that applies.
A descriptor that allocates an entry raises no event from that table, but the
other table can still raise one.
The first descriptor of a new flow can report a transport gap of its bearer,
and the first descriptor of a new bearer can report an after-tap retransmit
of a flow that outlived the bearer's old entry.
Sizes saturate at 65,535.

A bearer carries many flows, and the GTP-U sequence must be contiguous over the
whole span of a TCP hole, not only since the last packet of the bearer.
The bearer therefore keeps an 8-bit transport-loss epoch, which steps by one
at each of its gaps, and each flow stores the epoch seen with its last
forward segment.
For example, a bearer carries flows F1 and F2, GTP-U packet 101 of F1 is lost,
and 102 of F2 reports the transport gap.
When 103 of F1 arrives 1,000 bytes ahead of the sequence that F1 expects, the
epochs differ, and the flow only moves on instead of raising a radio hole for
the same loss.

A new bearer does not start at epoch 0.
It takes the value of an allocation counter of the lane, so a bearer that is
evicted and allocated again does not come back with the epoch that its idle
flows still hold.
A gap steps the bearer's own epoch and never loads the counter, because a
bearer that drew its flow's epoch again at a gap would report the same loss
a second time as a hole.
Only the equality of the two epochs matters, never their values, since the
counter's value at an allocation depends on the order in which the crossbar
grants the links.
A false match is still possible in the three ways listed under Epochs in the
interface document.

When ``gtp_s`` is set and ``gtp_seq`` is behind, the TCP rules are skipped,
because the reordered packet would otherwise look like an after-tap
retransmit.
The exact rules are under "Processing of a descriptor" in the interface
document.

Test structures
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - chains
     - clock
     - ``scan_in`` and ``scan_out`` bits
   * - 4 in each lane
     - ``clk``
     - 4k to 4k+3 for ``u_lane<k>``
   * - 4 in the top
     - ``clk``
     - 19:16
   * - 1 in the top
     - ``pclk``
     - 20

All flops except those of the reset synchronizers are scan flops.
The scan flops are SDFH cells, whose QN output inverts, and the scan chain
report gives the number of inversions along each chain.
Chains are stitched by location after placement, balanced in length within a
clock, and do not end on the first stage of a synchronizer.
``scan_out`` is gated by ``scan_en`` and stays at 0 in functional mode.
The lane chains enter and leave on the west edge of the lane and reach the
south pins through the west region.

Clock gates are ICG cells behind ``tla_clock_gate``, with the test enable on
``scan_en``.
They gate the skid entries, the pipeline data registers by stage valid, the
record FIFO, the output staging and the APB register banks.
Every clock pin of the context and event macros is gated by the enable of
its own port (read, write, or the single enable of an event macro).
These enables come from registers through a few gates, so they settle early
in the cycle.
In shift mode the gates are open and the macros see every edge.
A gated bank whose flops have a reset is also enabled during reset, or the
reset would not reach it.

There are three reset synchronizers, each a ``tla_reset_sync``.
One brings ``rst_n`` onto ``clk``, one brings ``presetn`` onto ``pclk``, and a
third brings ``presetn`` onto ``clk``, where it clears the pending APB access.

Floorplan
---------

The die is a 1.5:1 rectangle with its long edges west and east, 198.7 x
298.1 um as built in run T4.
Descriptors enter on the west edge, events leave on the east edge, and the APB
and scan pins sit on the south edge.
The four lanes stand in one column in R0, ``u_lane0`` in the south, with
channels of at least 5 um between them (6.48 um as built).
A west dispatch region and an east event region flank the column, nominally
40 and 24 um wide, and the west region takes whatever width the die has
beyond that.
``u_lane0`` stands 8.64 um above the south edge of the die, which leaves a
south channel under it, and a 1.08 um margin surrounds the core.
These sizes are derived under "Sizes and margins".
In the sketch, a skid in the east region is the merge skid of the lane beside
it.

::

                  west        lane column               east
          H +-----------+---------------------------+----------+
            | ingress 3 |                           | skid 3   |
   desc3 -> | xbar 3    |          u_lane3          |          |
            |           +---------------------------+          |
            | ingress 2 |                           | evt ram1 |
   desc2 -> | xbar 2    |          u_lane2          |          |
            |           |                           | skid 2   |
     clk -> |           +---------------------------+ merge,   | -> evt
            | ingress 1 |                           | staging  |
   desc1 -> | xbar 1    |          u_lane1          | evt ram0 |
            |           |                           | skid 1   |
            |           +---------------------------+          |
            | ingress 0 |                           |          |
   desc0 -> | xbar 0    |          u_lane0          | skid 0   |
            | APB slave +------ south channel ------+          |
          0 +-----------+---------------------------+----------+
                APB and scan pins

The table gives each area in terms of the die (``W`` x ``H``), the lane
(``Lw`` x ``Lh``), the lane pitch ``P`` and the west edge ``x0`` of the lane
column, which are worked out under "Die", and in the values of run T4.

.. list-table::
   :header-rows: 1
   :widths: 16 20 26 16 22

   * - area
     - x
     - y
     - x in T4 (um)
     - y in T4 (um)
   * - west region
     - 1.08 to ``x0``
     - 1.08 to ``H`` - 1.08
     - 1.08 to 43.2
     - 1.08 to 297.0
   * - ``u_lane<k>``
     - ``x0`` to ``x0 + Lw``
     - 8.64 + ``kP`` to 8.64 + ``kP + Lh``
     - 43.2 to 174.5
     - 8.64 + 73.44k to 75.6 + 73.44k
   * - south channel
     - ``x0`` to ``x0 + Lw``
     - 1.08 to 8.64
     - 43.2 to 174.5
     - 1.08 to 8.64
   * - east region
     - ``x0 + Lw`` to ``W`` - 1.08
     - 1.08 to ``H`` - 1.08
     - 174.5 to 197.64
     - 1.08 to 297.0
   * - ``u_evt_ram0``
     - ``W`` - 1.08 - 16.72 to ``W`` - 1.08
     - top of ``u_lane1`` - 6.48 - 42 to top of ``u_lane1`` - 6.48
     - 180.9 to 197.62
     - 100.56 to 142.56
   * - ``u_evt_ram1``
     - as ``u_evt_ram0``
     - bottom of ``u_lane2`` + 6.48 to bottom of ``u_lane2`` + 48.48
     - 180.9 to 197.62
     - 162.0 to 204.0

The flow puts the macro corners on the 0.108 um site grid in x and on the
0.048 um M4 track grid in y, so both macros end 0.02 um short of the core
edge.

Ingress ``i`` sits at the height of ``u_lane<i>``, and each crossbar sits
beside the request pins of its lane in the lower half of the lane height.
The four skid heads run the full height of the west region, because any link
can send to any lane.
The APB slave sits at the south end, next to the south pins and the south
channel.
The four readout buses run down the region separately to the APB slave.
Because one readout is outstanding at a time, they could be merged as they
pass down the region (each ``rdo_data`` ANDed with its ``rdo_valid`` and ORed
into one bus), which keeps one 65-bit bus in each horizontal cut instead of up
to three.
We keep them separate until the first global route of the top shows whether
the region needs that.

In the east region the two event macros (16.72 x 42 um) stand one above the
other around mid-height, in R0 with their pins facing west, flush with the
east edge of the core and with a 3 um pin channel to their west.
``u_evt_ram0`` ends 6.48 um below the channel between ``u_lane1`` and
``u_lane2``, and ``u_evt_ram1`` starts 6.48 um above it.
The tap inserter can leave rows shorter than 14 um beside a macro without
taps, and the strip between the lane column and the pin channel (180.9 - 3 -
174.5 = 3.4 um in T4) therefore carries wires only.
The gap between the macros, the channel and 6.48 um on each side of it
(19.44 um in T4), holds the 4:1 merge, the event buffer control, the output
staging and the output skid, with the evt pins on the east edge in front of
it.

The merge skid of each lane belongs beside the record pins of that lane.
The lane places those pins below its macro row, from 1.08 + 1 = 2.08 um above
its south edge up to the bottom of the row less its 0.54 um halo and 1 um.
For the lane's core height of 64.8 um the row's bottom, 1.08 + 64.8 - 33.6 =
32.28 um rounded down to an M4 track, is at 32.256 um, so the band ends at
32.256 - 0.54 - 1 = 30.72 um.
In T4 the bands of ``u_lane0`` (10.72 to 39.36 um) and ``u_lane3`` (231.04
to 259.68 um) clear the macros.
The band of ``u_lane1`` (84.16 to 112.80 um) reaches 12.2 um up beside
``u_evt_ram0``, and that of ``u_lane2`` (157.60 to 186.24 um) starts in the gap
and runs 24.2 um up beside ``u_evt_ram1``.
The east region has rows beside those two bands only below ``u_evt_ram0``
and in the gap, so that is where the skids of ``u_lane1`` and ``u_lane2``
can sit.

Over the lanes the top's M7 is reserved for the power straps that feed the
lanes, and the lanes block M1 to M6, so no top net can cross a lane from west
to east.
Nets between the two regions use the south channel and are registered at both
ends.
The channels between the lanes carry the top power rails and, between
``u_lane1`` and ``u_lane2``, the clock from its entry at mid-west to the east
region.

::

                           north edge of the lane
      +--+--+--+--+--+--+--+--+----------------+--+--+--+--+--+--+--+--+
      |  |B0|  |B1|  |B2|  |B3|                |  |F0|  |F1|  |F2|  |F3|
      |  |  |  |  |  |  |  |  |                |  |  |  |  |  |  |  |  |
      +--+--+--+--+--+--+--+--+                +--+--+--+--+--+--+--+--+
      |                                                                |
   -> |  RQ    RM    RD    MT    UP    CL         EM and record FIFO   | -> rec
      +----------------------------------------------------------------+
      req, req_credit, rdo, cfg and scan pins on the west edge, below the
      macro row, and rec pins on the east edge in the same band

In the lane the eight macros (``u_bearer_ram0`` to ``u_bearer_ram3`` and
``u_flow_ram0`` to ``u_flow_ram3``) stand in one row along the north edge, the
bearer group from the west edge of the core and the flow group ending at its
east edge.
All are R0 with their pins facing west onto a 3 um pin channel, and the rows
stop 0.54 um below the macros.
The stages RQ to CL run west to east in the band beneath the row, with the
update logic under the space between the two groups, where the bypass wires
to both groups are shortest.
EM and the record FIFO fill the rows at the east end of the band, beside the
record pins.
The macro pins are on M4, and the buses turn south on M5, which may pass over
the macros because their obstructions stop at M4.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - level
     - edge
     - pins
   * - top
     - west
     - ``desc<i>_*`` at the height of ``u_lane<i>``, ``clk`` and ``rst_n`` at
       mid-height
   * - top
     - east
     - ``evt_valid``, ``evt_ready`` and ``evt_data`` at mid-height
   * - top
     - south
     - ``apb_*``, ``pclk`` and ``presetn`` under the west region, then
       ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``
   * - lane
     - west
     - ``req_*``, ``req_credit``, ``rdo_*``, ``cfg_class_en``, ``clk``,
       ``rst_n`` and the scan ports, 2.08 to 30.72 um above the south edge
   * - lane
     - east
     - ``rec_valid``, ``rec_ready`` and ``rec_data``, 2.08 to 30.72 um above
       the south edge

Pins on the west and east edges use M4, and pins on the south edge use M5.
The lane routes on M1 to M6, and the top routes its signals up to M7.
M8 and M9 carry power only.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - level
     - layers
     - power grid
   * - lane
     - M1, M2
     - followpins on the rows
   * - lane
     - M5
     - vertical straps, also over the macros to reach their M4 supply pins
   * - lane
     - M6
     - horizontal straps over the whole lane, which are its supply pins in
       the pieces between its V5 vias
   * - top
     - M1, M2
     - followpins in the regions and channels
   * - top
     - M5
     - straps over the event macros to reach their M4 supply pins
   * - top
     - M7 over the lanes
     - power only, vertical straps of 0.544 um (the widest M7 of the kit)
       0.096 um apart, VDD and VSS alternating on a 1.28 um pitch, with a
       full V6 array (cut pitch 0.078 um) on every lane pin piece that a
       strap crosses and a V7 array on every M8 strap
   * - top
     - M7 elsewhere
     - vertical straps of 0.544 um on a 10.8 um pitch, between the top's
       signal wires
   * - top
     - M8
     - power only, straps of 2 um (the widest the deck allows) 1 um apart on
       a 6 um pitch
   * - top
     - M9
     - power only, straps of 1.6 um on an 8 um pitch, fed from bumps on a
       50 um pitch for each rail, modelled as the straps that lie wholly
       under a 16 um pad

The gaps between the M7 straps over a lane are 0.096 um, narrower than a
minimum M7 wire with the 0.072 um spacing that wide metal needs on either
side, so no signal can use M7 over a lane and no routing blockage is needed.
The top does not need those tracks.
The routed layout of run T4 has no M7 wire over a lane, and a global route of
the top at ``SKID_DEPTH`` 4 put only three nets partly over a lane, in the
global-route cells along the lanes' west and east edges, reaching at most
0.12 um into the lane.

The lane's abstract gives its M6 straps to the top as VDD and VSS pins, not
as whole straps but as the pieces of each strap between two neighbouring V5
vias, which is where the lane's current rises from its own M5 straps into M6.
A strap has 23 pieces over standard cells and 33 where it crosses the
context macros, whose M5 straps stand closer, so each rail has 336 pin shapes.
Every piece lies on a routed strap, so the abstract and the lane's layout
agree, and the 0.12 um over each V5 via and the strap ends beyond the
outermost vias stay under the M6 obstruction.
The lane's own layout and sign-off do not change, since only the abstract's
pin geometry is written this way.
We draw the pins like this because the top's static analysis ties a block's
whole current to the middle of each of its pin shapes.
With whole straps as pins, each lane's 84 mA entered the top grid at the
middles of its straps, on the lane's centre line, and then ran sideways along
0.288 um of M6 to the nearest M7 strap, which was nearly half of the top's
drop in run T4.
With pieces the current enters over the whole lane, close to where the lane
draws it.

Restricted cells and budgets
----------------------------

Manufacturing has approved a restricted cell list for the yield ramp, and we
close on it.
A script builds the allowed list from the installed ASAP7 Liberty at build
time and only removes cells:

* every cell of half drive or less (xp5, xp33, xp25 and smaller),
* every AOI or OAI with a three-high stack, that is a group of three inputs or
  three groups (AOI31, AOI211, AOI221, OAI33 and the like),
* every SLVT flop, latch and clock gate.

Fill, tap cells and the macros stay as shipped.
The list binds synthesis, sizing, the clock tree, hold repair and all ECOs at
both levels.
Losing the complex gates makes the update loop deeper, and the larger minimum
drive together with hold repair takes placement room.
That room is planned into the lane outline under "Lane outline".

.. list-table::
   :header-rows: 1
   :widths: 52 28 20

   * - target
     - limit
     - level
   * - off-list instances in a final netlist
     - none
     - both
   * - hold buffer area
     - under 8% of cell area
     - both
   * - SLVT cells
     - at most 25% of cells
     - both
   * - utilization at the floorplan
     - 56%
     - lane
   * - channel width
     - at most 10 um
     - top
   * - static IR drop
     - 0.75% in the lane, 2.25% at the top
     - both

Scripts of the project check the off-list instances, the hold buffers and
SLVT, and hold the placed design to the utilization, channel widths, pin
sides, macro orientation, routing layers and scan chains.

Verification
------------

A Python reference model processes the descriptors of each lane one at a time
in arrival order, following the interface document.
It gives the expected events, readouts and table contents, and writes the
test vectors into ``tests/cases/``.

The testbench is self-checking, drives ``tla_top`` at its ports, and is
written from the specification rather than from the RTL.
It reads the vectors, checks each event field and readout word against the
model, and has at most twelve runs that take under 40 s together.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - what it shows
   * - workload
     - all four links busy in each cycle, the four descriptors of a cycle bound
       for four different lanes, ``evt_ready`` high, with the rate and
       latency figures below
   * - random
     - random traffic with random ``evt_ready``
   * - hazards
     - back-to-back descriptors of one key or one set, allocation and
       eviction
   * - backpressure
     - ``evt_ready`` stalls longer than the staging, exact event order
   * - readout
     - readouts under traffic and with ``evt_ready`` held low
   * - resets
     - ``rst_n`` alone and ``presetn`` alone in mid-traffic, each followed
       by an access in the first cycle after release
   * - epoch
     - a bearer evicted and allocated anew under a live flow, after as many
       gaps as bring the two epochs together and after eight fewer, with one
       link in each lane so that the allocation counter's values are exact

The workload prints ``FIGURE lane_rate_permille``, which is 1000 times the
accepted descriptors over four times the cycles, counted over at least 4,096
cycles after the first 64, and must reach 1000.
It also prints ``FIGURE event_latency_cycles``, the longest time from the
accepting edge to ``evt_valid`` for events without contention, which must not
exceed 15.
Because the bench cannot override ``SKID_DEPTH``, ``make skid-sweep`` runs
the workload on copies of the RTL at depths 1 to 4, and each must reach 1000.

Two small Murphi models, run by ``make model`` outside CI, check the protocol
before and beside the RTL.
The message model covers descriptors, requests against credits, the two-bit
credit return, records, the event path and readouts with their token and the
resets, and checks credit conservation, event order and loss, readout data
and deadlock.
The pipeline model steps the lane pipeline cycle by cycle with both tables at
the smallest size at which requests collide, with only the stalls and
bypasses of this plan.
It checks that each request sees the state that processing in arrival order
would give it.
What the models leave out and what they found is recorded with them.

Sign-off is the installed ``signoff`` command, configured for each level
under ``signoff/``.
CI runs its lock, design and bench groups, the lane flow through global
placement, the early checks and the floorplan check on each landing.
``make signoff`` rebuilds both levels to GDS and runs the full sign-off
outside CI.

Implementation flow
-------------------

The flow is one OpenROAD script per stage, run by make, with a checkpoint after
each stage. Three parts of it follow from the design rather than from stock
settings.

Memory clock gates in the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every memory clock pin is driven by its own ``tla_clock_gate``, and that
gate takes the place of the clock buffer the flow used to put in front of
each memory.
Before the tree is built, the gate's clock pin is taken off the clock net,
because the tree builder would otherwise put all clock gates on a tree of
their own, apart from the registers.
Once the register tree stands, the gate is moved to the nearest row straight
out from the memory's clock pins and sized up to ICGx4.
It is then hung on the net of the ungated tree where its arrival plus the
delay through the gate comes nearest to the mean arrival at the registers.
The choice is made twice, and the second time the delay below the gate is
corrected by what the first choice gave, since it depends on the slew of the
chosen net.
The gate's output drives only the memory pin, and the tree builder leaves
that net alone.

.. list-table::
   :header-rows: 1

   * - driver of a lane memory's clock pin
     - clock slew at SS
   * - BUFx12f (before the gates)
     - 123 ps
   * - ICGx2, as instantiated
     - about 200 ps
   * - ICGx4, as sized by the tree step
     - 117 ps

The memories' Liberty limit is 227 ps.
In run L8, the lane rebuilt with gated memories, the 16 memory clock pins are clocked
between 28 ps before and 12 ps after the registers' mean arrival of 305.6 ps
(placement estimate at SS).

Timing in the ECO rounds
~~~~~~~~~~~~~~~~~~~~~~~~

An ECO round must read the same slack as sign-off, or it repairs the wrong
endpoints.
Two differences in how the views were read made the second round at the top
(run T4) report +10.49 ps of hold at FF on a database where sign-off found -1.19 ps:

* The kit's clock gates carry a condition on their CLK to GCLK arc.
  OpenSTA passes no edge through such an arc once SE or ENA is held at 1, so
  in the shift mode (``scan_en`` at 1) every register behind a clock gate was
  untimed in the round.
  Sign-off reads the views without that condition.
  The rounds now read copies of the views without it as well.
* The SDC picks the port budgets' reference pins from the clock arrivals while
  it is read.
  Read before the parasitics, it picked other pins than sign-off does, which
  moved hold at SS by 1 ps and setup at FF by 9 ps.
  The rounds now read the SPEF before the SDC and again after it, as sign-off
  does.

The extraction itself was not a cause.
The flow's SPEF and sign-off's differ only in their date line.
On the database and SPEF that the second round wrote, its timer gave the
figures below before the fixes and gives them after (hold in the shift mode,
setup in the functional mode, where the flow reports it):

.. list-table::
   :header-rows: 1

   * - figure
     - round's timer before
     - round's timer after
     - sign-off
   * - hold at FF
     - +10.49 ps
     - -1.19 ps
     - -1.19 ps
   * - hold at SS
     - +45.05 ps
     - +26.12 ps
     - +26.12 ps
   * - hold at TT
     - not reported
     - +10.32 ps
     - +10.32 ps
   * - setup at SS, func
     - +34.16 ps
     - +33.88 ps
     - +33.79 ps
   * - setup at FF, func
     - +306.83 ps
     - +297.93 ps
     - +297.35 ps

The setup residual of 0.1 to 0.5 ps comes from loading several corners in
one session.
With FF alone on the same database the timer gives +297.35 ps.

Slew on nets with many loads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Repair sizes a net by its own estimate of the wire, which is far too
optimistic for a net with about a hundred loads in the top's mux columns.
The crossbar's grant select ``u_xbar0.grant[1]`` drives 192 select pins of
the request data mux.
Placement split it behind two buffers, and the first ECO round put a
BUFx16f in front of 99 of the loads, judged by a wire load model because the
new net had no parasitics.
After routing, that net read 338 ps at SS against the limit of 320 ps, while
repair's own estimate of it was 97 ps, so the second round left it alone.
Each ECO round now splits any net still over the limit by location, into
groups of at most 32 loads.
A buffer or inverter driver is copied for each further group and placed at
the group's middle, so the logic depth stays the same.

A fanout limit of 32 in the flow SDC was tried at placement and dropped.
Repair then buffered 119 nets, partly with HB3xp67 delay cells, and setup at
placement fell from +79 ps to -178 ps on the grant path.

Routing in the ECO rounds
~~~~~~~~~~~~~~~~~~~~~~~~~

A round legalizes only the cells that it added, resized or moved.
Every other placed cell is locked while the placer runs, so that no routed
cell moves to make room, and a cell counts as unchanged only where both its
place and its master are as they were before the round.
The nets of changed cells lose their wires and are routed again.

On a routed block the router can stop with DRT-1231 (a pin without an access
point) at a pin whose net no change touched.
It happened at a flop's SE pin in both levels (runs L8 and T6).
The round then takes the wires off the net named as well and starts the
router again, at most six times.
At the top the one retry of run T6 began from as many violations as a
first detailed route and took 1 h 34 min, so a retry costs about a full route.
The lane's round routes every net again from the start (``ECO_REROUTE=all``,
25 minutes), which it adopted in run L8.

A round writes its database before it extracts.
Extraction rewrites the wires of every net, and a database written after it
lost the router's patches and via enclosures (run T7, thousands of M2
minimum-area and V1 enclosure markers at sign-off).

The last round at the top
~~~~~~~~~~~~~~~~~~~~~~~~~

The top has three rounds: the first in the functional constraints with scan
free, the second in the shift mode with the first round's extraction, and a
last one (``flow/eco_last.tcl``) on the second round's own extraction.
The second round places its delay cells before its reroute, so an endpoint
that only its reroute makes short stays short (0.455 ps at FF in run T6).
The last round mends those, and it also splits the clock leaves that are
still over the typical slew limit of 60 ps with the largest buffer of the
list.
Such a leaf gets a second driver of the same master on the same input net,
with half of the loads, so the tree keeps its depth.

Its hold margins are 3 ps on register paths and 12 ps on paths from an input
port on ``clk``.
The 12 ps cover flat timing, whose mean clock arrival takes in the lanes'
registers and lies about 9 ps earlier at SS than the top's own (run T6), so
that a port path reads 9 ps worse flat than at sign-off.

Setup after the last round
~~~~~~~~~~~~~~~~~~~~~~~~~~

The rounds repair hold and slew, and their hold repair can take setup below
zero on a path that the global route left with margin (run M1: from
+19.33 ps to -0.17 ps on a merge counter to event macro path).
A last stage (``flow/eco_setup.tcl``) therefore swaps cells of the worst
functional path at SS to their next faster flavor, RVT to LVT and LVT to
SLVT, one at a time and slowest first.
On a path from an input port the data starts at the port, so the input
buffer and any hold buffer behind it are candidates too.
A swap keeps the footprint and the pins, so the round's wires and
extraction stay valid and the stage needs no router.
A swap is kept only if setup improves and hold at FF stays above 2 ps.
Paths from input ports are also taken to 20 ps, because the flat check
measures input budgets from a mean clock arrival that takes in the lanes'
registers, which was 14.3 ps later than the top's own in run M2. A swap for
them is kept only if it improves them, leaves the other paths at their
3 ps, and keeps hold of paths from input ports at 12 ps or where it was.
The stage stops when both margins are met, or after 40 swaps.

Sizes and margins
-----------------

The figures in this section began as plan estimates from a trial synthesis.
Where a run has since measured a figure, the run is named beside it.
Figures that rest on the macro views are marked as estimates, because the
fakeram and fakeregfile views are typical-only abstracts.

Lane outline
~~~~~~~~~~~~

The average cell area comes from a trial synthesis of the stock gcd example
of the OpenROAD flow, mapped by Yosys and ABC onto the RVT SS Liberty with the
removed cells as dont-use and the flops mapped to DFFHQNx2.
It gives 276 cells in 35.6 um2, of which 241 logic cells average 0.103 um2.
Our flops become SDFHx2 scan flops of 0.379 um2 (cell LEF).
About a fifth of the lane cells are flops, 1,024 in the record FIFO and about
3,000 in the pipeline, UP, CL and WB registers.
A lane cell then averages 0.2 x 0.379 + 0.8 x 0.103 = 0.158 um2, which we
round to 0.16 um2.
This stays an estimate until the first synthesis of the lane.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - area
   * - 20,000 cells at 0.16 um2
     - 3,200 um2
   * - about 2,000 TAPCELL_ASAP7_75t_R at 0.029 um2
     - 58 um2
   * - 8 fakeregfile_128x64 of 8.36 x 33.6 um (LEF abstract, estimate)
     - 2,247 um2
   * - core at 56% (cells, taps and macros over the core)
     - 9,831 um2

The first die arithmetic of the plan (2 um margins, a 5 um south channel and
no grid rounding) set the shape at 264 rows of 0.27 um and 2,554 sites of
0.054 um, which is 137.9 x 71.3 um.
With a 3 um pin channel beside each macro and a 2 um keep-out, the macro row
is 8 x (3 + 8.36) + 2 = 92.9 um wide and 33.6 + 2 = 35.6 um tall.
Its 3,307 um2 take no cells, and the remaining 6,524 um2 of rows hold the
cells and taps at 50%.
The gap between that 50% and the nominal 56% is the room that the larger
minimum drive, timing repair and hold buffers will take.
The outline is fixed after the first synthesis, when the flow computes it
from the netlist by the arithmetic under "Die".

The first synthesis (run S1 in ``runs/``) gave the lane 14,926 cells instead
of 20,000, so the flow's outline is 131.3 x 67.0 um at 56.04% and the die is
198.7 x 298.1 um (runs P4 to T4).
The top's own logic came to 15,895 cells at ``SKID_DEPTH`` 1, 17,728 at 2,
18,653 at 3 and 21,239 at 4.
The size rule applies to the whole design, not to the top alone.
At depth 4 the design has 36,165 unique and 80,943 placed cells against the
estimate of 36,000 and 96,000, the nearest of the four depths (depth 1 gives
30,821 and 75,599), so ``SKID_DEPTH`` is 4.
The lane estimate is corrected to about 15,000 cells.
The lane RTL has changed since (section Changes at closure) and synthesizes
to about 15,200 cells with 42 clock gates, and its floorplan stage gives it a
die of 131.760 x 67.230 um with a core of 129.600 x 65.070 um (8,858 um2,
inside the goal of 8,880 um2).

Die
~~~

Two floorplan stages share the arithmetic.
The lane's stage shapes the lane core (``cw`` x ``ch``) from the netlist's
area at 56%, so that the nominal regions and channels around four lanes make
a 1.5:1 die.

.. code-block:: text

   W = 40 + Lw + 24                    west region, lane, east region
   H = 8.64 + 4 Lh + 3 x 5 + 2.16      south channel, lanes, channels, north strip
   H = 1.5 W                           long edges west and east
   Lw = cw + 2 x 1.08, Lh = ch + 2 x 1.08, cw x ch = core area

The top's core margin of 1.08 um lies inside the 40, 24, 8.64 and 2.16 um.
The stage then rounds the core width to 0.432 um and the core height to rows
of 0.27 um.

The top's stage reads the lane as built and sets the die from its height.

.. code-block:: text

   P  = Lh + 5, rounded up to 2.16 um               lane pitch
   H  = 8.64 + 3 P + Lh + 2.16, rounded up to 0.27 um
   W  = H / 1.5, rounded to 0.054 um
   x0 = W - 24 - Lw, rounded down to 0.432 um       west edge of the lanes

The 2.16 um grid (eight rows, 45 M4 tracks) lines the rows and pins of the
lanes up with the top's, so a channel is 5 um or a little more.
The west region gets ``x0`` and the east region the rest, ``W - x0 - Lw``.
The stage stops if a channel is wider than 10 um or the west region is
narrower than 36 um or wider than 48 um.

The lane of runs L6 and T4 is 131.3 um wide (x 43.2 to 174.5 in T4) and
66.96 um tall (the 73.44 um pitch less the 6.48 um channel).

.. code-block:: text

   P  = 66.96 + 5 = 71.96, rounded up to 73.44 um    channels of 6.48 um
   H  = 8.64 + 3 x 73.44 + 66.96 + 2.16 = 298.08 um
   W  = 298.08 / 1.5 = 198.72 um
   x0 = 198.72 - 24 - 131.3 = 43.4, rounded down to 43.2 um
   east region = 198.72 - 43.2 - 131.3 = 24.2 um

That is the die of runs P4 to T4, 0.059 mm2 at a ratio of 1.500.
The rounded pitch adds 3 x 1.48 = 4.44 um of height over the nominal 5 um
channels, and the width that comes with it goes mostly to the west region.
The rebuilt lane of 131.760 x 67.230 um keeps the pitch and gives a slightly
taller die.

.. code-block:: text

   P  = 67.23 + 5 = 72.23, rounded up to 73.44 um    channels of 6.21 um
   H  = 8.64 + 3 x 73.44 + 67.23 + 2.16 = 298.35 um
   W  = 298.35 / 1.5 = 198.9, rounded to 198.882 um
   x0 = 198.882 - 24 - 131.76 = 43.12, rounded down to 42.768 um
   east region = 198.882 - 42.768 - 131.76 = 24.35 um

That die is 59,337 um2, inside the goal of 59,830 um2.
With the present RTL (run M3) the lane synthesizes to 15,221 cells, and the
same scripts give it a die of 132.192 x 66.960 um (8,851.6 um2) and the top
a die of 198.72 x 298.08 um (59,234 um2), with channels of 6.48 um between
the lanes and 8.64 um south, as the floorplan check of run M3 reports.
The shape of the lane is free, and the die ratio sets it (1.96:1 for the
lane of T4, 1.96:1 for the rebuilt one).
A larger lane after synthesis grows the die in both directions at the same
ratio.

West region
~~~~~~~~~~~

Each skid head carries 193 bits, the descriptor and its request, and must
reach all four crossbars.
Each horizontal cut of the region is therefore crossed by all four heads,
772 wires, and with their grant lines 776 wires in all.
They run vertically on M5 (pitch 0.048 um) and M7 (pitch 0.064 um) of the
technology LEF, and M3 is left to the local wiring of the ingress and
crossbar cells.
The global router of the ASAP7 platform reserves 25% of each layer, which we
take as the derating.

.. list-table::
   :header-rows: 1
   :widths: 16 36 24 24

   * - width
     - M5 + M7 tracks
     - 776 wires, raw
     - after derating
   * - 30 um
     - 625 + 468 = 1,093
     - 71%
     - 95%
   * - 40 um
     - 833 + 625 = 1,458
     - 53%
     - 71%
   * - 45 um
     - 937 + 703 = 1,640
     - 47%
     - 63%

At the worst cut, between ``u_lane0`` and ``u_lane1``, other nets join the bus
on their way to the APB slave and the south pins.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - nets at the cut above ``u_lane0``
     - wires
   * - skid heads and grants
     - 776
   * - readout buses of three lanes
     - 195
   * - scan chains of three lanes
     - 24
   * - readout command and issue lines
     - 17
   * - credit counts of three lanes for ``CREDITS``
     - 15
   * - ``CLASS_EN``, lane resets and descriptor count strobes
     - 10
   * - total
     - 1,037

That is 71% of the raw tracks at 40 um and 95% after derating, or 85% at
45 um.
Merged readout buses would save 130 wires and bring the cut to 83% at 40 um.
The floorplan gives the region the width that the die leaves west of the
lanes, 43.2 um in run T4, and the first global route of the top (run T1) had
no overflow there with the readout buses kept separate.
No net of the region can move over the lanes, because M7 there is reserved
for the power straps that feed the lanes.
If a later route overflows in the region, the readout buses are merged or
the region grows toward 45 um, which makes the die wider and, at 1.5:1,
taller.

South channel
~~~~~~~~~~~~~

The event counters sit beside the evt port and are read one at a time.
The channel therefore carries:

* a 2-bit counter select going east and the 32-bit count coming back,
* the resets of the east region,
* the links of the top scan chains between the two regions.

That is about 40 nets, each registered at both ends and given a full cycle
for about 170 um of wire.
The channel routes on the horizontal layers M4 (pitch 0.048 um) and M6 (pitch
0.064 um), which give 27.3 tracks per um after derating, and 40 nets need
1.5 um.
The lanes stand 8.64 um above the south edge of the die, four steps of the
2.16 um lane grid, which leaves 7.56 um of rows inside the 1.08 um margin.
That is well under the 10 um limit and leaves rows for a repeater if the
route asks for one.

Credits
~~~~~~~

A credit goes round this loop for a descriptor that raises no event.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - cycle
     - where the credit is
   * - n
     - request in RQ
   * - n+1 to n+6
     - RM, RD, MT, UP, CL, EM
   * - n+7
     - ``req_credit`` high at the lane pins
   * - n+8
     - in the credit counter of the crossbar, which grants against it
   * - n+9
     - ``req_valid`` from the crossbar output register at the lane pins
   * - n+10
     - the next request in RQ

From a credit return at the lane to the next request reaching the lane takes
three cycles, and the request then holds its credit for seven cycles inside
the lane.
A credit therefore comes round in about ten cycles, and at one request per
clock about ten credits are in flight.
The 16 credits leave six spare for records waiting in the FIFO, and traffic
without events runs at one descriptor per clock.
With events the credit comes back only when the record leaves the FIFO, and
the rate is then bounded by the evt port at one event per clock for the whole
analyzer, not by the credits.

Skid depth
~~~~~~~~~~

``desc<i>_ready`` comes from a register, so it falls one cycle after the head
of a link stalls, and one more descriptor can arrive in that cycle.
One skid entry catches it, and no descriptor is lost at any depth.
While the head is not stalled, the crossbar takes the port register directly
and the skid is not on the path at all.
A link therefore runs at one descriptor per clock at any depth from 1 to 4,
as long as its TEIDs are spread over the lanes.
Spread means the pattern that the workload drives, in which the four links
address four different lanes in every cycle.
With a random lane for each descriptor, the four links address four
different lanes in only 4! / 4^4 = 9.4% of cycles.
In the others at least two links want the same lane, and the loser's head
then blocks the descriptors behind it even when their lanes are free.
That head-of-line blocking keeps the rate well below one descriptor per clock
at any skid depth.
Deeper skids only absorb short contention, for example two links sending to
one lane in the same cycles, where the losing link keeps its ready high for
about ``SKID_DEPTH`` more cycles.
Over a longer burst a lane still takes one request per clock whatever the
depth.

``SKID_DEPTH`` is 4.
The workload reaches full rate at every depth from 1 to 4, so the depth was
chosen for size, and at 4 the whole design comes nearest the customer's
estimate of 36,000 unique and 96,000 placed cells (see "Lane outline").
Each entry costs 4 x 193 = 772 flops at the top, about 290 um2 in SDFHx2
alone, which makes the depth the main size lever of the top.

Forwarding window
~~~~~~~~~~~~~~~~~

Take a write by request A, which is in UP in cycle ``t`` and is written into
the macro at the edge that ends cycle ``t+1`` (the end of CL).
A request reads its row at the edge that ends its RM cycle, three cycles
before its UP.

.. list-table::
   :header-rows: 1
   :widths: 12 14 20 22 32

   * - request
     - in UP in cycle
     - reads at the end of cycle
     - against the write
     - state of A taken from
   * - A+1
     - t+1
     - t-2
     - before
     - inside UP, from the result of A
   * - A+2
     - t+2
     - t-1
     - before
     - UP register, in MT
   * - A+3
     - t+3
     - t
     - before
     - CL register, in MT
   * - A+4
     - t+4
     - t+1
     - same edge, not trusted
     - WB register, in MT
   * - A+5
     - t+5
     - t+2
     - after
     - the macro

A+1 cannot use MT, because A is still computing during the cycle that A+1
spends in MT.
The UP, CL and WB registers hold the result of A for the three cycles after
UP, one each, which covers A+2 to A+4.
The WB register exists only for A+4, whose read on the same edge as the write
must not be trusted.
A+5 reads after the write and needs no forwarding.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - part of the path
     - cycles
   * - ingress and crossbar
     - 2
   * - lane, RQ to EM
     - 7
   * - record merge
     - 1
   * - event staging and output skid
     - 2
   * - total
     - 12

The count runs from the edge that accepts a descriptor at ``desc<i>`` to the
first cycle of ``evt_valid`` without contention, that is with an empty skid, a
free credit, an immediate merge grant and empty event macros.
The limit is 15 cycles, which leaves three.
We keep them for the top, where a register in the long wires of the west
region or the south channel costs a cycle if the first route asks for one.

Lane port budgets
~~~~~~~~~~~~~~~~~

At the desc and evt ports the top gives its neighbors 500 ps of the cycle on
inputs and 450 ps on outputs.
The lane treats the top as its neighbor in the same way and gives it 450 ps on
inputs and 400 ps on outputs, as the interface document lists under "Lane
ports".
The top can live with 50 ps less because its drivers and receivers at the
lane are registers of the top, whose delays we know.
The 50 ps goes to the lane, whose ``rec_ready`` drives the FIFO pop without a
register.
Each side then closes alone against the views of the other, and flat timing
across the hierarchy checks the sum.

The clock-to-output of an SDFHx2 at SS is about 120 ps with 6 fF of load
(Liberty), and its setup about 40 ps.
Wire delays use the platform RC (M7 at 12.5 ohm and 0.147 fF per um).
The period less the setup uncertainty is 1,078 ps.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - path
     - top side
     - budget
   * - top register to a lane input with the crossbar beside the pins
       (120 ps clock-to-output, 30 ps of wire, 30 ps of skew)
     - 180 ps
     - 450 ps
   * - top register to the farthest lane input, ``cfg_class_en`` of
       ``u_lane3`` about 250 um away (120 + 150 + 30 ps)
     - 300 ps
     - 450 ps
   * - lane output to a top register, ``rdo`` of ``u_lane3`` to the APB
       slave about 250 um away through the merge gates (150 ps of wire, 40 ps
       setup, 30 ps of skew)
     - 220 ps
     - 400 ps

Inside the lane an input has 1,078 - 450 = 628 ps to its first register, and
an output register has 1,078 - 400 = 678 ps to the pin, against about 170 ps
of clock-to-output and output buffering.

Static IR drop
~~~~~~~~~~~~~~

The drops of the two levels add along the supply path, from a bump through M9
and M8, down the M7 straps onto the M6 straps of the lane, and through the
lane grid to the cells.
Each level measures only its part, the lane fed over its M6 pins and the top
from the bumps to the lane pins, and the 3% limit is therefore shared between
them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - consumer
     - power at TT
     - basis
   * - 8 context macros of a lane
     - 12 mW
     - model, 1.5 mW each
   * - logic of a lane
     - about 7 mW
     - estimate
   * - one lane over 9,831 um2
     - about 19 mW
     - 1.9 W/mm2
   * - 2 event macros
     - 4 mW
     - model, 2 mW each
   * - logic of the top
     - about 6 mW
     - estimate
   * - analyzer
     - about 86 mW
     - 123 mA at 0.7 V

The logic estimates are replaced by the power figure of the workload once it
exists.
About 25 bumps per rail cover the die at a 50 um pitch, about 5 mA each.
Most of the resistance lies in the thin M9 and in the spreading of current
from each bump, which belong to the top.
The lane is fed from the M7 straps above it over its whole area, so its
current travels only a few micrometres sideways.
For reference, the sign-off tool's notes for ASAP7 (``signoff help closing``,
"Tool traps between a stock flow and sign-off", section "asap7, at 20,000
cells and more") report 1.3% for such a bump grid at 1.6 W/mm2 and 0.2% for the
grid inside a block.
Scaled to 2 W/mm2, the top would drop about 1.6% and the lane about 0.25%,
about 1.9% in all against 3%.
We split the 3% into 2.25% for the top (15.8 mV at 0.7 V) and 0.75% for the
lane (5.3 mV).
That leaves the top 0.6% above its estimate and the lane three times its
estimate.
The context macros draw 5.3 W/mm2 over their area, nearly three times the
lane average, and that is where the margin of the lane is spent.
These figures rest on the macro power model and are estimates.

The first sign-off of the top (run T4) read 5.70% on VDD and 4.81% on VSS.
``make ir-breakdown`` follows the drop of a sign-off run from a bump to the
worst point along the path of the current and adds it up by layer and via,
taking the solver's network and currents from the run's files and each
edge's ohms from the layout (run I1 in ``runs/`` gives the tables).
In run T4 about 46% of the VDD drop and 39% of the VSS drop lay in the M6
lane pin between its middle and the first M7 strap, and most of the rest in
M8 and M7.
Gating the macro clocks brings a lane from 58.6 mW to about 42 mW, which
alone leaves the top near 4%.
With the lane pins drawn as pieces, the dense M7 over the lanes and 2 um M8
straps, the same analysis on the placement of run T4 reads 0.78% on VDD and
1.70% on VSS at 42 mW a lane (run I1).
The worst points are then the top's own cells, the first clock buffers in the
west region on VDD and an event data flop at the east edge, 46 um from the
nearest VSS bump column, on VSS, with most of their drop in M1 and M2.
These are estimates, and the analysis reads a lane as one node tied to all
its pin pieces, so it lets the lane's current spread wherever the top grid is
strongest, which is optimistic for the lanes.

Event storage
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - place
     - events
   * - event macros, 2 x 256
     - 512
   * - output staging
     - 4
   * - output skid
     - 2
   * - merge skids, 4 x 2
     - 8
   * - lane record FIFOs, 4 x 16
     - 64
   * - total
     - 590

With ``evt_ready`` held low the analyzer absorbs about 590 events before the
record FIFOs fill and the credits run out.
Then ``desc<i>_ready`` falls and the links wait, and no event is dropped.
Readouts still complete, because they do not use the event path.

Hold buffers and SLVT
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - item
     - lane
     - top
   * - cells, flops among them
     - about 15,000, 3,828
     - 21,239, about 6,640
   * - cell area with scan flops
     - 2,448 um2
     - about 3,830 um2 (estimate)
   * - hold buffer budget, 8% of cell area
     - 196 um2
     - 306 um2
   * - the same in buffers of about 0.065 um2
     - 3,000
     - 4,700
   * - expected at macro inputs
     - 1,200
     - 740
   * - expected on scan shift paths
     - 1,060
     - 1,830
   * - expected share of cell area
     - 6.0%
     - 4.4%
   * - SLVT budget, 25% of cells
     - 3,750
     - 5,309

The lane's cells and flops are those of run S1, and its cell area is that of
run P1, the S1 netlist with its flops swapped for scan flops.
The top's cells are the S1 count at ``SKID_DEPTH`` 4.
Its flops are the 5,100 of S1 at depth 2 plus two more entries of 772, about
6,640, and its ingress registers alone hold 4 links x 5 entries x 193 bits =
3,860 of them.
No synthesis area was recorded for the top at depth 4, so we estimate it from
the lane.
In P1 the lane's 3,828 flops take 3,828 x 0.379 = 1,451 um2 as SDFHx2, and its
other 11,098 cells the remaining 997 um2, or 0.090 um2 each.
The top at depth 4 then takes 6,640 x 0.379 + 14,600 x 0.090 = 3,830 um2,
about 0.18 um2 a cell, because the top has more flops for its size.
The macro pins need about 50 ps of hold at each corner, which the sign-off
tool's notes for ASAP7 put at about five buffers an input.
The lane has about 240 macro input nets once each table shares one write data
bus and each group one address, which gives 1,200 buffers.
Those notes also report 800 hold buffers for 2,900 flops on scan shift
paths, which we scale to our flop counts (3,828 x 800 / 2,900 = 1,060 in the
lane, 6,640 x 800 / 2,900 = 1,830 at the top).
Both levels stay under the 8% limit, the lane with less room than the top.
The measured shares so far are 2.9% in the lane (run L6) and 2.5% at the top
(run T4, whose top had 15,731 cells at synthesis).
Hold inside the lane reads a few picoseconds worse in flat timing than alone,
so the lane repairs hold with about 6 ps of margin.
The expected use of both levels rests on the typical-only macro views and is
an estimate.

SLVT is kept for the one-cycle loops in UP, the bypass selects in MT, and at
the top the crossbar select and the event bypass.
We expect these to need on the order of 10 to 15% of the cells, which is a
guess until the first timing repair.
Flops and clock gates are not SLVT, and the whole budget goes to logic.

The 1 GHz grade
---------------

Release 1.2 builds the design a second time at 1.000 ns at SS, as the levels ``tla_lane_1000`` and ``tla_top_1000`` (module names stay
``tla_lane`` and ``tla_top``). Corners, OCV, uncertainty, the port budgets of
the top, the restricted list, the outlines and floorplans, the layers, the
grids and the IR split are those of the 900 MHz grade, which stays as
released.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - 900 MHz grade
     - 1 GHz grade
   * - levels
     - ``tla_lane``, ``tla_top``
     - ``tla_lane_1000``, ``tla_top_1000``
   * - RTL of the lane
     - ``rtl/``
     - ``rtl/``
   * - RTL of the top
     - ``rtl/``
     - ``rtl/`` with ``grade/1000/rtl.patch``
   * - constraints the flow times
     - func with ``scan_en`` and ``test_mode`` free
     - func with both at 0, shift rounds at 10 ns
   * - repair before the tree
     - none
     - setup, with SLVT and LVT swaps
   * - lane's ``rec_ready`` budget
     - 450 ps
     - 300 ps
   * - macro power models
     - 1.5 and 2.0 mW
     - 1.67 and 2.23 mW

Every path has 111 ps less than at 900 MHz (1,078 to 967 ps after the setup
uncertainty). Run G1 timed the signed-off databases against 1.000 ns and
found two groups that implementation alone cannot be expected to close. The
update loop misses by 49 ps, which SLVT logic (67 ps on the longest register
path in run S1) and an LVT launch flop (about 26 ps) cover, so the lane's
RTL stays as it is. The skid entry gate enables miss by 96 ps because the
crossbar's grant reaches them. The grade therefore gives each ingress one
skid slot more than ``SKID_DEPTH``. With at most ``SKID_DEPTH`` entries held,
the slot at the write pointer is always free, and it takes the port
register's descriptor in every cycle in which the port register holds one.
The grant decides only whether the write pointer moves. The count that
drives ``desc_ready`` and the order and timing at every port are as in
the 900 MHz grade, so its testbench runs unchanged on the grade.

Lane port budgets at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~

The split is taken from the flat paths of run G1, measured from the mean
clock arrival of the registers, which is the reference of both levels'
budgets. The top side is the time from that mean to the lane pin in the
1.1 top, and the lane side is the time from the pin to the lane's register,
including its setup, in L8. Where no path of a group came within 150 ps of
failing in G1, the lane side is only bounded (under 967 - 450 - 150 =
367 ps). Both must fit in the 967 ps that remain after
the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - lane input
     - top side (G1)
     - lane side (L8)
     - budget
     - lane has
   * - ``rec_ready``
     - 348 ps
     - 579 ps
     - 300 ps
     - 667 ps
   * - ``req_valid``, ``req_data``
     - 227 ps
     - under 367 ps
     - 450 ps
     - 517 ps
   * - ``cfg_class_en``
     - 169 ps
     - under 367 ps
     - 450 ps
     - 517 ps
   * - ``rst_n``
     - 146 ps
     - under 367 ps
     - 450 ps
     - 517 ps

``rec_ready`` is the one input whose sum (927 ps) leaves almost nothing of
the 967 ps, and the top's share of it is too large. The merge flop drives it
through one ``INVx1`` that takes 168 ps to charge the net to the lane's east
edge. A register and a proper driver beside the lane's pin need about 200 ps
(120 ps clock-to-output, a buffer and the short wire), so the top gets
300 ps and the lane 667 ps for its FIFO pop and the credit return that
crosses the lane to ``req_credit``. In L8 that path spends 108 ps in one hold
buffer on the pin's net, which the 1 GHz flow must put on the branches that
need it. The other inputs keep 450 ps, and the outputs keep 400 ps, where
the top side reads at least 237 ps of slack at 1.000 ns through L8's views.

Power rises with the clock. The limits scale the macro power models with
it, and the plan's estimate is about 36 mW a lane in the workload, which
puts the lane's drop at about 0.54% of its 0.75% and the top's at about
0.79% of its 2.25%. Both rest on the macros' abstract views and are
estimates.
