Interface of the tunnel loss analyzer
=====================================

The analyzer takes one header descriptor per packet on each of four links,
keeps a bearer entry for every tunnel direction and a flow entry for every
inner TCP flow, and reports loss as 64-bit events.
This document gives what is seen at the ports of ``tla_top`` and ``tla_lane``.
A testbench or a reference model can be written from it alone.
Bit positions are little-endian, bit 0 being the least significant.

Top-level ports
---------------

Every port of the ``clk`` domain is registered at the boundary, with the
one exception of ``evt_ready``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - analyzer clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` domain, active low, asynchronous assertion
   * - ``desc<i>_valid``
     - in
     - 1
     - descriptor of link ``i`` (0 to 3) is offered
   * - ``desc<i>_ready``
     - out
     - 1
     - link ``i`` can take a descriptor; registered
   * - ``desc<i>_data``
     - in
     - 192
     - descriptor, format below
   * - ``evt_valid``
     - out
     - 1
     - a loss event is offered; registered
   * - ``evt_ready``
     - in
     - 1
     - the host side takes the event in this cycle
   * - ``evt_data``
     - out
     - 64
     - loss event, format below; registered
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - reset of the ``pclk`` domain, active low
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid in the cycle that ``apb_pready`` is high
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - APB3 completion and error
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - takes the resets straight from the pins, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21
     - scan chains; bits 15:0 belong to the lanes (lane ``k`` on 4k to 4k+3),
       19:16 to the top on ``clk`` and 20 to the top on ``pclk``.
       ``scan_out`` is 0 while ``scan_en`` is 0

Both stream ports follow the usual valid and ready rules.
A transfer happens at a rising edge of ``clk`` where valid and ready are both
high.
Once valid is high it stays high, with the data unchanged, until the transfer.

Descriptor
----------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - bits
     - meaning
   * - ``teid``
     - 31:0
     - tunnel endpoint identifier
   * - ``gtp_seq``
     - 47:32
     - GTP-U sequence number
   * - ``gtp_s``
     - 48
     - ``gtp_seq`` is present
   * - ``dir``
     - 49
     - 0 for uplink, 1 for downlink
   * - ``tcp_valid``
     - 50
     - the packet carries a TCP segment and the TCP fields are meaningful
   * - ``flow_id``
     - 70:51
     - inner flow identifier
   * - ``tcp_seq``
     - 102:71
     - TCP sequence number
   * - ``tcp_ack``
     - 134:103
     - TCP acknowledgement number
   * - ``tcp_len``
     - 150:135
     - TCP payload length in bytes
   * - ``tcp_flags``
     - 158:151
     - TCP flags as in the header (FIN bit 0, SYN bit 1, RST bit 2,
       PSH bit 3, ACK bit 4)
   * - ``timestamp``
     - 190:159
     - capture time
   * - reserved
     - 191
     - ignored

Loss event
----------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - bits
     - meaning
   * - ``class``
     - 2:0
     - 1 transport gap, 2 radio hole, 3 core hole, 4 after-tap retransmit
   * - ``dir``
     - 3
     - the descriptor's ``dir``
   * - ``lane``
     - 5:4
     - the lane that holds the tunnel
   * - ``teid``
     - 37:6
     - the descriptor's ``teid``
   * - ``size``
     - 53:38
     - missing GTP-U packets (class 1) or bytes (classes 2 to 4), saturated
       at 65,535
   * - ``timestamp``
     - 63:54
     - bits 9:0 of the descriptor's ``timestamp``

Steering
--------

The top mixes the TEID into a 32-bit key with three xor-shift steps, which
together are a one-to-one map, so the key identifies the TEID.

.. code-block:: text

   k1  = teid ^ (teid >> 16)
   k2  = k1 ^ ((k1 << 8) mod 2^32)
   key = k2 ^ (k2 >> 4)

``key[1:0]`` selects the lane.
The bearer set is ``key[9:2]`` and the bearer tag is ``{dir, key[31:10]}``
(23 bits).
The flow set is ``flow_id[6:0] ^ flow_id[13:7]`` and the flow tag is
``flow_id[19:7]`` (13 bits).
Flows are looked up in the lane of the descriptor's TEID.
A flow identifier is taken to be unique within a lane.

Table entries
-------------

Each lane has a bearer table of 256 sets and a flow table of 128 sets, both
two-way.
A readout returns an entry exactly as stored.
All counters saturate at their largest value.
``age`` holds bits 23:20 of the timestamp of the last descriptor that used
the entry.

.. list-table:: Bearer entry (64 bits)
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - bits
     - meaning
   * - ``valid``
     - 0
     - the entry is in use
   * - ``tag``
     - 23:1
     - ``{dir, key[31:10]}``
   * - ``next_seq``
     - 39:24
     - expected GTP-U sequence number
   * - ``seq_valid``
     - 40
     - a descriptor with ``gtp_s`` set has been seen
   * - ``epoch``
     - 48:41
     - transport-loss epoch (see Epochs)
   * - ``age``
     - 52:49
     - coarse time of last use
   * - ``gap_count``
     - 56:53
     - transport gaps
   * - ``dup_count``
     - 59:57
     - duplicates (a sequence number one behind)
   * - ``reorder_count``
     - 63:60
     - other late packets

.. list-table:: Flow entry (128 bits)
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - bits
     - meaning
   * - ``valid``
     - 0
     - the entry is in use
   * - ``tag``
     - 13:1
     - ``flow_id[19:7]``
   * - ``next_seq``
     - 45:14
     - next expected TCP sequence number
   * - ``hole_lo``
     - 61:46
     - bits 15:0 of the first missing sequence number of the open hole
   * - ``hole_count``
     - 63:62
     - holes opened
   * - ``high_ack``
     - 95:64
     - highest acknowledgement number, 0 while none has been seen
   * - ``hole_len``
     - 111:96
     - bytes still missing in the open hole, saturated at 65,535; 0 means no
       hole is open
   * - ``epoch``
     - 119:112
     - bearer epoch seen with the flow's last forward segment
   * - ``age``
     - 123:120
     - coarse time of last use
   * - ``retx_count``
     - 125:124
     - after-tap retransmits
   * - ``dupack_count``
     - 127:126
     - duplicate acknowledgements

Processing of a descriptor
--------------------------

Each lane processes its descriptors one at a time in the order in which it
receives them, and the result must equal the steps below.
All sequence arithmetic is modular: GTP-U numbers modulo 2^16 with a window
of 2^15, TCP numbers modulo 2^32 with a window of 2^31.
Here ``now`` is ``timestamp[23:20]``.

Lookup and allocation
~~~~~~~~~~~~~~~~~~~~~

A lookup hits when a valid way of the set holds the tag.
On a miss a way is allocated.
The victim is way 0 if it is invalid, else way 1 if it is invalid, else the
way whose ``(now - age) mod 16`` is larger, and way 0 on a tie.
The new entry has all counters, ``hole_lo`` and ``hole_len`` at 0.
A new bearer takes its ``epoch`` from the lane's allocation counter and a new
flow from its bearer, as described under Epochs.
A descriptor that allocates an entry raises no event from that table.

Bearer update
~~~~~~~~~~~~~

A new bearer takes ``seq_valid = gtp_s`` and ``next_seq = gtp_seq + 1`` when
``gtp_s`` is set, else 0.
For a bearer that hits, the descriptor is in exactly one of these states.

.. list-table::
   :header-rows: 1
   :widths: 18 37 45

   * - state
     - condition
     - bearer update
   * - none
     - ``gtp_s`` is 0
     - none
   * - start
     - ``gtp_s`` is 1 and ``seq_valid`` is 0
     - ``seq_valid = 1``, ``next_seq = gtp_seq + 1``
   * - in order
     - ``d = gtp_seq - next_seq`` is 0
     - ``next_seq = gtp_seq + 1``
   * - gap
     - ``d`` is between 1 and 32,767
     - ``next_seq = gtp_seq + 1``, ``epoch + 1`` modulo 256,
       ``gap_count + 1``; transport gap of ``d`` packets
   * - behind
     - ``d`` is 32,768 or more
     - ``dup_count + 1`` when ``d`` is 65,535, else ``reorder_count + 1``;
       ``next_seq`` stays

``age`` becomes ``now`` in every case.
A sender that restarts its numbering is not followed: its packets are behind
until they come within 32,767 of ``next_seq``, and the TCP rows of its flows
are skipped meanwhile.

Flow update
~~~~~~~~~~~

The flow table is used only when ``tcp_valid`` is set.
The segment's length in sequence space is ``L = tcp_len + SYN + FIN``.
The acknowledgement field is read only when ``tcp_flags.ACK`` is set.
A new flow takes ``next_seq = tcp_seq + L``, the bearer's ``epoch``, and
``high_ack = tcp_ack`` when ACK is set, else 0.
Wherever a flow takes the bearer's ``epoch``, for a new flow and in every row
below, it is the value after this descriptor's bearer update.

A SYN that hits starts the flow again, whatever the bearer state.
The entry becomes that of a new flow with the same tag, as above and under
Lookup and allocation, its counters included, and the flow raises no event.
A transport gap of the same descriptor is still reported.
A new connection on the same addresses and ports is therefore followed from
its SYN, also when a later GTP-U packet of its tunnel overtook the SYN's.
A retransmitted SYN or SYN-ACK starts the flow again at the same sequence.

When the bearer state is behind, the restarted flow takes the bearer's
``epoch`` plus 128, modulo 256, in place of the bearer's own.
The SYN may be a late copy of its own connection's SYN, which arrived after
later segments and moves ``next_seq`` back, and the next forward segment
then shows as a hole.
With an epoch that differs from the bearer's, that hole only moves the flow
on and raises no event.
The cost is that a true hole right after a new connection's late SYN is not
reported.
On a bearer whose packets have ``gtp_s`` clear a late SYN cannot be told
from a timely one, and the next segment of its connection shows as a hole
(counted in ``hole_count``), which raises no event on such a bearer.

For any other descriptor that hits while the bearer state is behind, only
``age`` changes.
The TCP rows are not evaluated, because a late GTP-U packet carries a segment
that the flow has usually passed already.

Otherwise, with ``E = next_seq``, ``S = tcp_seq`` and ``dS = S - E``:

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - case
     - condition
     - flow update
   * - in order
     - ``dS`` is 0
     - ``next_seq = S + L``, ``epoch`` from the bearer
   * - hole
     - ``dS`` is between 1 and 2^31 - 1
     - ``next_seq = S + L``, ``epoch`` from the bearer, ``hole_count + 1``,
       ``hole_lo = E[15:0]``, ``hole_len = min(dS, 65535)``
   * - overlap
     - behind, and ``S + L`` is ahead of ``E``
     - ``next_seq = S + L``, ``epoch`` from the bearer
   * - fill
     - behind, ``S + L`` not ahead of ``E``, ``tcp_len`` above 0, and the
       segment lies inside the open hole
     - when ``o`` is 0, ``hole_lo + L`` and ``hole_len - L``
   * - retransmit
     - behind, ``S + L`` not ahead of ``E``, ``tcp_len`` above 0, and not
       fill
     - ``retx_count + 1``
   * - old
     - behind, ``S + L`` not ahead of ``E``, and ``tcp_len`` is 0
     - none

The segment lies inside the open hole when ``hole_len`` is above 0 and
``o + L <= hole_len``, where ``o = (S[15:0] - hole_lo) mod 2^16``.
Only 16 bits of the hole's start are kept, so a segment 64 KB or more below
the hole can be taken for a fill.
A new hole replaces an open one, so a later retransmission into the older
hole is reported as an after-tap retransmit.

When ACK is set, ``high_ack`` becomes ``tcp_ack`` if that is ahead of it or
if ``high_ack`` is 0.
``dupack_count`` is incremented when ACK is set, ``tcp_ack`` equals
``high_ack`` as it was before this descriptor, ``tcp_len`` is 0 and neither
SYN nor FIN is set.
Because 0 also stands for no acknowledgement, a flow whose highest
acknowledgement is exactly 0 takes the next one even when it is behind, and
a flow that has seen none counts a pure acknowledgement of 0 as a duplicate.
``age`` becomes ``now``.

Epochs
~~~~~~

The epoch tells whether a bearer has seen a transport gap since a flow's
last forward segment.
A bearer's ``epoch`` is incremented modulo 256 at every gap, and a flow takes
its bearer's ``epoch`` with every forward segment (a SYN in a late GTP-U
packet is the exception under Flow update).
A hole is radio or core loss only while the flow's stored ``epoch`` equals
the bearer's (all eight bits compared), so that a loss already reported as a
transport gap is not reported again.

Each lane has an 8-bit allocation counter, which is 0 after a ``clk`` reset
and steps by 85 modulo 256 at every bearer allocation in that lane and at
nothing else.
A new bearer's ``epoch`` is the counter's value at its allocation.
A bearer that is evicted and allocated anew therefore draws an epoch that its
live flows hold only by chance, and their next hole only moves them on.
A gap moves the bearer's own epoch on and never takes the counter's value,
because the counter can come round to the value that a bearer and its flow
hold.
For example, bearer B and flow F hold epoch 40, the counter comes round to
40, GTP-U 102 carrying F's bytes is lost and 103 reports the gap.
B must then hold 41, not the counter's 40, or the 1,400-byte hole that F
shows at 104 is reported as radio loss a second time.

The counter steps by 85 rather than 1 because a gap steps a bearer's epoch
by 1.
With equal steps, few gaps and allocations bring a reallocated bearer back
to its flow's epoch.
For example, B is allocated at counter value c and its flow F takes c.
Two gaps follow, each with a segment of F, so both hold c + 2.
B2 evicts B and takes c + 1, then B is allocated again and takes c + 2, so
F's next hole would be reported as radio loss although the GTP-U sequence
was never followed across the reallocation.
With a step of 85, k allocations after c the counter holds c + 85k, which
for k = 1 to 8 is c + 85, 170, 255, 84, 169, 254, 83 and 168.
Because 85 is odd, the counter still runs through all 256 values.

The counter's value at an allocation depends on the order in which the
crossbar grants links, which is free.
An epoch's value is defined where every bearer allocation of the lane since
the ``clk`` reset came from one link, or from links separated by the idle
periods under Readout.
Elsewhere only whether a flow's ``epoch`` equals its bearer's is defined.

When allocations from different links meet in one lane, their grant order
also decides which of them draws which value.
A flow whose bearer was allocated, or allocated again, after the flow's last
forward segment then compares two epochs that both came from the counter.
Whether its next hole is class 2 or 3 or raises no event is free, and so is
whether its ``epoch`` equals its bearer's in a readout.
A flow whose last forward segment came after its bearer's allocation holds
the bearer's ``epoch`` until the bearer's next gap, so its result stays
defined.
It is also defined when every allocation in the lane between the two came
from one link, or when those of different links were separated by idle
periods as described under Readout.

A false match is still possible in three ways.
A bearer that sees 256 gaps while one of its flows is idle holds that flow's
epoch again.
A bearer allocated anew under a flow that outlived it draws the flow's epoch
when the flow took g gaps of the old bearer and the new allocation is the
k-th in the lane after the old one, with 85k = g modulo 256.
Small numbers do not collide, because for g up to 8 this needs k = 256 - 3g
modulo 256, which is at least 232 allocations.
Over widely spread numbers of gaps and allocations about one reallocation in
256 still matches.
In both cases the next hole of that flow is reported as radio or core loss.
The third is a flow that a SYN in a late GTP-U packet started again.
It holds its bearer's epoch again after 128 gaps, so if the SYN moved its
``next_seq`` back, its next forward segment is reported as radio or core
loss.

Events
~~~~~~

A descriptor raises at most one event, the first of these that applies.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - class
     - name
     - condition and size
   * - 1
     - transport gap
     - bearer state gap; size ``d``
   * - 2
     - radio hole
     - ``dir`` 0, bearer state in order, flow case hole, and the flow's
       ``epoch`` equals the bearer's; size ``min(dS, 65535)``
   * - 3
     - core hole
     - as class 2 with ``dir`` 1
   * - 4
     - after-tap retransmit
     - flow case retransmit; size ``min(L, 65535)``

A hole counts as radio or core loss only over contiguous GTP-U, so the
bearer must be in order (``gtp_s`` set and ``seq_valid`` already set) and no
gap may have been seen since the flow's last forward segment.
A hole after a gap only moves the flow on, because the gap has already been
reported.
An event whose class is disabled in ``CLASS_EN`` is not sent, while the
tables are updated as usual.
``CLASS_EN`` acts when the lane raises an event, so events raised before a
write are still sent.

Readout
~~~~~~~

A readout reads one entry by lane, table, set and way, and changes nothing.
It is ordered after every descriptor that the crossbar granted to its lane
before it, and it never waits for credits.
A descriptor accepted at a desc port can still wait in the port register or
in the skid (up to ``SKID_DEPTH`` + 1 = 5 descriptors per link), also behind
descriptors for other lanes, while the readout is granted ahead of it.
This happens, for example, while ``evt_ready`` is held low and the lanes'
credits are at 0.
The order of a readout against descriptors that were accepted at the desc
ports but not yet granted is therefore free.

Seen from the ports, the result is defined when no descriptor was accepted
at any desc port and ``evt_valid`` stayed low for the 40 ``clk`` cycles
before the write of ``RDO_CMD`` starts.
The readout then returns the entry as every descriptor accepted before it
has left it.
Otherwise it returns the entry as it stood before or after any one of the
descriptors of its lane that were accepted before the write completed, but
never from before a descriptor whose event left before the write started,
nor older than the state that an earlier readout returned.

APB registers
-------------

The slave is APB3 on ``pclk``.
Every register except ``ID`` lives in the ``clk`` domain, so an access to it
takes a request and acknowledge handshake across the clock boundary.
A register access has at most 4 wait states (access-phase cycles with
``apb_pready`` low) and a readout (a write of ``RDO_CMD``) at most 6, at any
phase between the two clocks.
An unmapped access, a write of a read-only register and a read of ``ID``
have none, except as the first access after a reset.
The first access after a reset (every access from the fall of ``rst_n`` or
``presetn`` until one completes with ``STATUS.ready`` at 1) can take up to 8.
An access completes with ``apb_pslverr`` high and without effect when the
address is unmapped, when it writes a read-only register, or when it needs
the ``clk`` domain (every register but ``ID``) while that domain is in reset
or initializing (``STATUS.ready`` is 0).
``pclk`` may stop while ``clk`` runs, and accesses resume when it runs again.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x544C_4101
   * - 0x004
     - ``STATUS``
     - RO
     - bit 0 ``ready``: reset done and every lane initialized
   * - 0x008
     - ``CLASS_EN``
     - RW
     - bits 3:0 enable classes 1 to 4; reset value 0xF
   * - 0x00C
     - ``CREDITS``
     - RO
     - bits 5k+4:5k hold the credits that the top holds for lane ``k``; 16
       for every lane when no descriptor was accepted and ``evt_valid``
       stayed low for the 40 ``clk`` cycles before the read
   * - 0x010
     - ``RDO_CMD``
     - RW
     - a write starts a readout and completes when the entry has been
       captured: bit 0 table (0 bearer, 1 flow), bit 1 way, bits 9:2 set
       (bits 8:2 for the flow table, bit 9 ignored), bits 13:12 lane.
       A read returns bits 13:0 of the last write, and 0 above
   * - 0x014 to 0x020
     - ``RDO_DATA0`` to ``RDO_DATA3``
     - RO
     - the entry of the last readout, bits 31:0 in ``RDO_DATA0``; a bearer
       entry leaves ``RDO_DATA2`` and ``RDO_DATA3`` at 0
   * - 0x040 + 4c
     - ``EVT_COUNT<c>``
     - RO
     - events of class ``c + 1`` (c = 0 to 3) sent at the evt port, modulo
       2^32
   * - 0x060 + 4i
     - ``DESC_COUNT<i>``
     - RO
     - descriptors taken at link ``i``, modulo 2^32
   * - 0x070 + 4i
     - ``DESC_STALL<i>``
     - RO
     - cycles in which link ``i`` stalled, modulo 2^32 (release 1.1, see
       Link stall counters)

Bits that the table does not name read as 0, and writes to them are ignored.
Every counter trails its port by up to three ``clk`` cycles, so a read
returns a count between those at the setup phase and at the completion of
the access.

Link stall counters
~~~~~~~~~~~~~~~~~~~

Release 1.1 adds ``DESC_STALL0`` to ``DESC_STALL3`` at 0x070 to 0x07C
(words 28 to 31), one for each link.
``DESC_STALL<i>`` is incremented at every rising edge of ``clk`` at which
``desc<i>_valid`` is high and ``desc<i>_ready`` is low, modulo 2^32.
Like ``DESC_COUNT<i>``, it is cleared by ``rst_n``, while ``presetn`` alone
leaves it counting.
Counting starts at the first edge at which the ``clk`` domain runs, the
third rising edge of ``clk`` that finds ``rst_n`` high (see Resets and
initialization).
The lanes' initialization is counted as well, because ``desc<i>_ready`` is
low throughout it.
For example, if ``desc0_valid`` is high from the release of ``rst_n`` and
the descriptor is taken at the n-th rising edge that finds ``rst_n`` high,
``DESC_STALL0`` counts edges 3 to n - 1, which is n - 3 cycles.

The host reads exact counts once traffic has stopped.
A write to ``DESC_STALL<i>`` completes with ``apb_pslverr`` and no effect,
as for every read-only register, and an access while ``STATUS.ready`` is 0
completes with ``apb_pslverr``, as for every ``clk`` register.

Release 1.0 does not have these registers.
Its words 28 to 31 are unmapped, and an access to them completes with
``apb_pslverr``.
Nothing else in the map differs between the releases, so a driver written
for 1.0 works unchanged on 1.1.
``ID`` reads the same in both, and a driver that needs the counters can
tell the releases apart by a read of ``DESC_STALL0`` once ``STATUS.ready``
is 1, which completes with ``apb_pslverr`` only on 1.0.

Resets and initialization
-------------------------

``rst_n`` and ``presetn`` can be asserted alone, in any order, at any time.

No ``desc<i>_ready`` or ``evt_valid`` is high at a rising edge of ``clk``
that finds ``rst_n`` low, the first edge after its fall included, nor until
the initialization after it has finished.
Each of these ports is a register ANDed with the output of the reset
synchronizer, which asserts asynchronously, so the port falls with
``rst_n`` and an event that ``evt_valid`` offered then is withdrawn.
The synchronizer releases after two edges, so the ``clk`` reset ends at the
second rising edge of ``clk`` that finds ``rst_n`` high, and the ``clk``
domain runs from the third.
Descriptors and events in flight are lost and the tables are invalidated.
``CLASS_EN`` returns to 0xF, and every counter, ``RDO_CMD`` and
``RDO_DATA0`` to ``RDO_DATA3`` to 0.
Each lane writes an invalid entry (all bits 0) to all 128 rows of its
macros, which takes 128 cycles, and then hands its 16 credits to the top.
``desc<i>_ready`` rises and ``STATUS.ready`` reads 1 once every lane has done
so.
``desc<i>_ready`` is first high at the 144th rising edge of ``clk`` that
finds ``rst_n`` high.
Because every access to a ``clk`` register fails until then, the host polls
``STATUS`` until a read completes without error.
An APB access that is under way when ``rst_n`` falls, or that needs the
``clk`` domain while it is in reset or initializing, completes with
``apb_pslverr``.
An access that completes within four ``pclk`` cycles after ``rst_n`` falls
may complete without ``apb_pslverr``.

``presetn`` returns only the APB slave to idle.
Configuration, counters, tables and traffic are not touched.
``apb_pready`` is low at every rising edge of ``pclk`` that finds ``presetn``
low, by the same AND with its reset synchronizer.
An access in progress is abandoned, and whether a write that was cut off
took effect is free.
A readout issued before the reset is discarded when it returns, and the
first readout after the reset waits for it, so every access after the reset
completes with its own data.
An access may start in the first ``pclk`` cycle after ``presetn`` rises.

Ordering and contention
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - descriptors of one link
     - taken and processed in order
   * - descriptors of one TEID on different links
     - processed in crossbar grant order, which is free; each lane's
       crossbar grants round robin among the links that request it
   * - back-to-back descriptors of one key, or of one set with different
       keys, including allocation and eviction
     - each sees the result of every earlier descriptor of its lane, as if
       processed one at a time
   * - bearer allocations from different links in one lane
     - they take the allocation counter's values in crossbar grant order,
       which is free (see Epochs)
   * - a macro row read and written in the same cycle
     - never relied on; the simulation model returns inverted data
   * - a readout and updates in flight in its lane
     - the readout sees every update of descriptors that reached the lane
       before it
   * - a readout and held ``evt_ready``
     - the readout completes, because it does not pass through the event
       path
   * - both event macro banks wanted in one cycle
     - the read waits one cycle, hidden by the output staging; order is
       kept
   * - an event leaving the lane and a descriptor retiring without one in
       the same cycle
     - two credits return at once (``req_credit`` = 2)
   * - events of one lane
     - leave in the order of their descriptors
   * - events of different lanes
     - interleaved in merge grant order, which is free; the merge grants
       round robin among the lanes that have a record

Latency and rate
----------------

Without contention an event leaves at most 15 cycles after the edge that
accepted its descriptor.
Every link sustains one descriptor per clock, independent of ``SKID_DEPTH``,
while in every cycle the four links address four different lanes, as in the
testbench's workload case.
When lanes are chosen at random, descriptors of different links meet in one
lane and block the descriptors behind them.
With a uniformly random lane for each descriptor and all four links busy,
each link then takes about 0.655 descriptors per clock at every
``SKID_DEPTH`` from 1 to 4, the head-of-line limit of one queue per input
for four inputs (Karol, Hluchyj and Morgan, "Input Versus Output Queueing on
a Space-Division Packet Switch", Table I).
That is about 589 M descriptors/s per link, below the 595 M frames/s of
64-byte frames on 400GbE and above the 532 M/s of the smallest GTP-U packet
with an inner IPv4 header (74 bytes).
The testbench does not measure this figure.
The evt port sustains one event per clock.

Lane ports
----------

``tla_lane`` is hardened once and placed four times.
Every functional input is registered at the lane boundary, except
``rec_ready``, and every output comes from a register.
``scan_en`` and ``test_mode`` are not registered.
Port budgets are given from the mean clock arrival at the lane's registers.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - port
     - dir
     - width
     - budget
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - clock, and synchronous reset registered at the top
   * - ``req_valid``
     - in
     - 1
     - 450 ps
     - a request is present; taken unconditionally
   * - ``req_data``
     - in
     - 193
     - 450 ps
     - bits 191:0 a descriptor; bit 192 marks a readout, whose selector is
       in ``teid`` bits 13:0 as in ``RDO_CMD``
   * - ``req_credit``
     - out
     - 2
     - 400 ps
     - credits returned in this cycle (0, 1 or 2)
   * - ``rdo_valid``, ``rdo_data``
     - out
     - 1, 64
     - 400 ps
     - readout beat; one beat for a bearer entry, two in consecutive cycles
       for a flow entry (bits 63:0 first)
   * - ``rec_valid``, ``rec_data``
     - out
     - 1, 64
     - 400 ps
     - event record; ``lane`` is 0 and the top fills it in
   * - ``rec_ready``
     - in
     - 1
     - 450 ps
     - the top takes the record in this cycle
   * - ``cfg_class_en``
     - in
     - 4
     - 450 ps
     - class enables from ``CLASS_EN``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     -
     - the lane's four scan chains

The top holds one credit for every free slot of the lane's 16-entry record
FIFO and sends a descriptor only against a credit.
A readout needs no credit and returns none.
The lane returns a credit when a descriptor retires without an event and
when a record leaves its FIFO.
