Protocol models
===============

Two Murphi models check the parts of the analyzer whose ordering is easy to
get wrong in RTL and hard to hit in simulation.
The message model holds the top and its lanes at the level of ports and
registers, with the credits, the event path and the APB readout handshake.
The pipeline model steps one lane pipeline cycle by cycle, with both context
tables, the synchronous macros and the forwarding window.
Both are written in the Murphi language and checked with rumur, which turns a
model into a C program that visits every reachable state.

``make model`` generates each checker with ``rumur --threads 4`` (the Debian
package, version 2025.02.02), compiles it with ``cc -O2 -mcx16`` and runs it
in ``build/model/``, where the output is kept as ``messages.log`` and
``pipeline.log``.
The target fails when a model reports an error or a deadlock, or when a
checker runs for more than five minutes.
It is not part of CI.

Both models keep a few ghost values that exist only for the checks, such as
an event number or the arrival index of a request.
Fields that a register does not use in its current state are left undefined,
which keeps the state count down and makes the checker stop on any read of
such a field.

Message model
-------------

The model contains one descriptor link with its port register and skid, a
crossbar for each of two lanes with its credit counter, round-robin arbiter
and output register, the lanes, the record merge, the event buffer with its
bypass, the output skid at the evt port and the APB slave on ``pclk``.
A lane is reduced to its request register, one register for the rest of the
pipeline, the record FIFO, ``req_credit`` and the ``rdo`` port.
All ``clk`` registers move together on each clock edge.
The crossings between ``clk`` and ``pclk``, both resets and the host's
actions are separate steps that can come in any order, so a synchronizer may
take any number of cycles and every clock ratio is covered.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 40 20 20

   * - item
     - design
     - model
   * - links
     - 4
     - 1
   * - lanes
     - 4
     - 2
   * - credits and record FIFO entries per lane
     - 16
     - 2
   * - port register and skid per link
     - 1 + ``SKID_DEPTH``
     - 1 + 1
   * - merge skid per lane
     - 2
     - 1
   * - event macro entries
     - 512
     - 2
   * - output staging
     - 4
     - 1
   * - output skid at the evt port
     - 2
     - 1
   * - readout beats
     - 1 or 2
     - 1 or 2

Two credits are the smallest number with which a record can leave the FIFO
in the same cycle as a descriptor retires without an event, which is the case
that needs ``req_credit`` = 2.
Two macro entries are the smallest number with which a macro read and a new
event meet while older events wait.
The second entry of each merge skid and of the output skid, and the staging
beyond one entry, only serve the rate, and the model keeps the registered
ready of each skid with one entry.

Every path of the check stays in one of four modes, chosen in the start
state, because the interleavings of readouts and two lanes of traffic
together would take the model far past five minutes.

.. list-table:: Modes
   :header-rows: 1
   :widths: 22 78

   * - mode
     - environment
   * - ``EVENT_TRAFFIC``
     - descriptors to both lanes, free ``evt_ready``, no readouts, no resets
   * - ``READOUT_TRAFFIC``
     - descriptors to lane 0, free ``evt_ready``, readouts of lane 0
   * - ``EVENTS_HELD``
     - descriptors to lane 0, ``evt_ready`` held low for good, readouts of
       lane 0
   * - ``RESETS``
     - as ``READOUT_TRAFFIC``, with up to two resets (``rst_n`` or
       ``presetn``, alone, at any time)

The descriptor, readout and reset sequences are otherwise free, and every
descriptor may or may not raise an event.

The checks are these.

* A message that its receiver does not expect stops the run: a descriptor at
  a full skid or without a free record slot, a request during initialization,
  a second readout in a lane, readout data with no readout outstanding, a
  record for a full skid, an event for a full buffer and a credit return
  beyond the total.
* For every lane, the credits held by the crossbar plus the descriptors in
  its output register and in the lane, the records in the FIFO, the credits
  on ``req_credit`` and the credits not yet handed over after reset always
  add up to the total.
* Each event carries its number within its lane, and the evt port must see
  every lane's events in order with no gap and no repeat.
  Once the model is idle, every event issued has been delivered.
* A readout carries a flag that marks data read for the access now pending,
  and an access must complete with its own data, across both resets.
* At most one readout is in flight, and the APB unit's outstanding flag
  agrees with it.
* From every state the pending readout can complete, also with
  ``evt_ready`` held low.
  In the modes with readouts and free ``evt_ready``, the events can also
  drain and every credit can come home.
  Without readouts a stuck state only repeats itself, and rumur's deadlock
  check stops on it.

The model leaves out the other links and crossbar contention between them,
the event classes and ``CLASS_EN``, the counters and every register except
``RDO_CMD``, unmapped addresses, contention between the two event macro banks,
the one-cycle delay of each lane's registered reset, scan, and the data of
events and entries.

Pipeline model
--------------

The model holds one lane from RQ to the WB register, with the synchronous
read and write ports of the macros and the sequential reference that the
checks compare against.
The stages and the forwarding window follow the plan's Lane pipeline and
Forwarding window sections.
A request that reads its row at the edge ``e`` that ends RM is in MT after
edge ``e+1``, and the write of a request in CL reaches the macro at the edge
that ends CL.

.. list-table:: Where MT and UP take the state of an earlier write by A
   :header-rows: 1
   :widths: 18 42 40

   * - request
     - read against the write of A
     - state of A taken from
   * - A+1
     - before
     - the UP register, inside UP
   * - A+2
     - before
     - the UP register, in MT
   * - A+3
     - before
     - the CL register, in MT
   * - A+4
     - same edge, read data undefined
     - the WB register, in MT
   * - A+5
     - after
     - the macro

.. list-table:: Sizes
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - design
     - model
   * - bearer table
     - 256 sets of 2 ways
     - 2 sets of 2 ways
   * - bearer keys
     - 2^23 tags
     - keys 0 to 2 in set 0, key 3 in set 1
   * - flow table
     - 128 sets of 2 ways
     - 2 sets of 2 ways
   * - flow keys
     - 2^13 tags
     - 2, both in set 0
   * - sequence numbers
     - 16 bits
     - modulo 3
   * - age
     - 4 bits
     - 1 bit
   * - epochs and the allocation counter
     - 8 bits
     - modulo 2
   * - requests in a run
     - any
     - 4

An entry holds its valid bit, key, ``next_seq``, epoch and age.
With sequence numbers modulo 3, a difference of 0 is in order, 1 is a gap
and 2 is behind, which keeps the three cases of the bearer update.
The flow update uses the bearer result of the same request in the same UP
cycle, so a flow entry that hits while its bearer is behind only takes the
new age.

The epochs follow the interface's Epochs section.
The lane's allocation counter sits in UP, where a bearer allocation is known
after the predecessor's result has been taken into account, and a new bearer
takes its value.
A gap steps the bearer's epoch, and a flow that moves on takes the epoch of
the updated bearer.
Epochs modulo 2 are the smallest size at which the counter and the gaps of
four requests bring a bearer back to a value that a flow or another bearer
already holds, so equal epochs of unrelated requests do occur.
The lane's counter steps by 85, which is 1 modulo 2, so the model's step of
1 stands for it and the model needed no change for that step.
For a flow hole behind an in-order bearer, the model takes the loss decision
the way the lane does, with the bearer's epoch from before its update, and
compares it with the sequential rule.
Request ``i`` carries sequence number ``i`` mod 3 in both tables and
timestamp bit ``i`` mod 2.
The model does not choose these values freely, because that multiplies the
states beyond the limit.
Which keys the requests use, and how far apart they come, still decides
whether a request is in order, ahead or behind and which way is older, and
the model explores every such choice.

A request is a descriptor with a bearer key and an optional flow key (a
descriptor with ``tcp_valid`` at 0 writes no flow entry), or a readout of one
way of set 0 of either table.
Requests arrive in any cycle after initialization, with any spacing, until
four have arrived.
Four requests fill the three forwarding registers behind a reader, or put one
write in UP and two in MT's registers, and three keys in one set with both
ways in flight need only three.
At reset the macros hold undefined data, and initialization writes an invalid
entry into one set per cycle.

The checks are these.

* In UP, a descriptor's hit, way and entry must equal those that processing
  the requests one at a time in arrival order gives, and a readout must see
  the entry that this sequential processing has left in its set and way.
  The sequential processing keeps its own allocation counter and computes
  its own updated entry, which must equal the lane's, epoch included.
* The loss decision for a hole behind an in-order bearer must equal the
  sequential one.
* MT may never use macro read data that is undefined, either because the row
  was written at the edge of the read or because it was not initialized.
* At most one valid entry in a set of the macros holds a given key.
* Records leave EM in arrival order.
* No request is taken before the last initialization write.

The pipeline never stalls, so the model has no deadlock check, and its last
states, once the four requests have drained, are simply idle.
It leaves out the entries' counters, holes, event classes and record
contents, the record FIFO and credits, a reset in mid-traffic, readouts of
set 1, and the split of a flow entry over two macros.
Of the epochs it leaves out ``seq_valid`` (a bearer that hits is taken to
track its sequence), the wrap of the 8-bit counter and of 256 gaps, which
the reduced modulus stands for, and the grant order between links, since the
model has one link.
The model also shows one cycle of margin at the end of initialization.
A request taken at the edge of the last initialization write still reads two
edges later, after that write.

Results
-------

The figures below were measured with four threads, on a machine shared with
place-and-route runs.
The run of ``make model`` took 3 min 51 s, including generation and
compilation.

.. list-table::
   :header-rows: 1
   :widths: 26 18 20 14 22

   * - model
     - states
     - rules fired
     - checker time
     - result
   * - messages
     - 567,174
     - 9,740,553
     - 85 s
     - no error
   * - pipeline
     - 8,447,679
     - 13,866,559
     - 76 s
     - no error

With the epochs the pipeline model has 8,447,679 states against 8,352,709
before, because an epoch follows almost entirely from the requests that the
state already holds.

Most of the message model's time goes into the two liveness properties.
Checked one mode at a time with the same sizes, the modes have 220,881
(``EVENT_TRAFFIC``), 33,384 (``READOUT_TRAFFIC``), 15,497 (``EVENTS_HELD``)
and 297,412 (``RESETS``) states.

Each check was also seen to fail on a copy of a model with one rule broken.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - rule broken in the copy
     - what the checker reports
   * - ``req_credit`` of one bit (design review, R4)
     - credits not conserved
   * - bypass while events wait in the macros (R8)
     - macro read for a full staging
   * - a readout needs a credit (R6)
     - deadlock with ``evt_ready`` held low
   * - ``presetn`` does not mark the readout in flight stale (R7)
     - readout completes with another access's data
   * - ``presetn`` does not clear the acknowledge register
     - readout completes with another access's data
   * - ``pclk`` keeps its copy of the acknowledge across ``rst_n``
     - readout completes with another access's data
   * - no forward from the UP, CL or WB register, one at a time
     - hit, victim or entry differs, or undefined macro data used
   * - the CL register preferred over the UP register
     - entry differs from sequential processing
   * - nothing taken from the predecessor in UP
     - hit or victim differs from sequential processing
   * - UP handles the same key but not the same set
     - hit or victim differs from sequential processing
   * - a readout ignores its predecessor in UP
     - readout differs from sequential processing
   * - the allocation counter steps on MT's hit instead of UP's
     - update differs from sequential processing
   * - a flow takes the bearer's epoch from before the update
     - update differs from sequential processing
   * - the loss decision compares the flow's epoch with the counter
     - loss decision differs from sequential processing
   * - credits handed one cycle before the last initialization write
     - request taken before the last initialization write

What the models found
---------------------

The first run of the message model stopped on a readout that completed with
the data of an earlier access.
Readout A completed, and ``rst_n`` came while the copy of the acknowledge on
the ``pclk`` side still held A's token and data.
An access during the reset ended with ``apb_pslverr``, and the first readout
after initialization carried the same token as A, so it completed at once
with A's data.
At the real clock ratio the copy follows the cleared acknowledge within two
``pclk`` cycles, while initialization alone takes 128 ``clk`` cycles (about
14 ``pclk`` cycles), so the failure needs a crossing slower than
initialization.
We close it with rule 4 below, which makes the handshake correct for any
delay, and the model has passed since.

The pipeline model found no error in the forwarding that the plan states.

Proposed rules
--------------

The specification leaves the following points open, and each model had to
take a decision on them.
We propose them as rules of the specification.

1. A lane hands over its 16 credits after initialization through
   ``req_credit``, two per cycle, in the eight cycles after its last
   initialization write.
   The top raises ``desc<i>_ready`` and ``STATUS.ready`` once it holds all
   credits of every lane.
2. The APB token toggles with each access that needs ``clk`` and is reset
   to 0 by ``presetn``.
   The ``pclk`` side changes the request's live bit, token and command only
   together, and holds them until the access ends.
3. The synchronized ``presetn`` clears the ``clk`` side of the handshake:
   its copy of the request, the access in progress and the acknowledge
   register.
   A readout that is still in its lane at that moment is marked stale and
   dropped when it returns, whatever its token, and the next readout is
   issued only after it has returned.
   The token check alone does not suffice, because the token restarts at 0
   and the next access can carry the same token as the dropped one.
4. When the ``pclk`` side sees the ``clk`` domain leave ready, it completes
   a pending access with ``apb_pslverr`` and clears its copy of the
   acknowledge.
5. ``presetn`` stays low for at least one ``pclk`` cycle, which is nine
   ``clk`` cycles, so the ``clk`` side sees every ``presetn`` before it is
   released.
   Likewise the ``pclk`` side sees ``STATUS.ready`` low before
   initialization ends, which its 128 cycles guarantee.
6. The crossbar of a lane grants a readout and the ingress heads in turn
   when both wait, and a readout never needs a credit.
7. The event buffer issues a macro read only when a staging slot is free for
   its data at the next edge.
8. MT matches the UP, CL and WB registers by table, set and way, never by
   tag, and the youngest match wins (UP, then CL, then WB).
   A register is a source only for a table that its request writes, so a
   readout or a descriptor with ``tcp_valid`` at 0 forwards nothing to the
   flow table.
9. The WB register holds a written entry for exactly the one cycle after
   the write, and MT never uses macro read data of a set and way that is
   written at the edge of the read.
10. In UP, a predecessor with the same key hands over its result and its
    way.
    A predecessor in the same set with another key replaces its way in the
    view of the set, and hit and victim are then chosen again with the
    request's own timestamp.
    A readout right behind a write to its set and way takes the
    predecessor's entry.
11. When both ways of a set are in flight, MT and UP give their forwarded
    contents and the usual victim rule applies to them.
    A third key can therefore evict an entry that has not yet reached the
    macro.
    For example, new keys A, B and C with equal timestamps, one per cycle,
    leave C in way 0 and B in way 1.
12. A victim that MT chooses while its predecessor allocates in the same set
    is chosen again in UP against the predecessor's new entry.
    The request therefore never takes a way as invalid that the predecessor
    has just filled.

Proposed testbench cases
------------------------

Each case is a short sequence at one lane, which the bench can drive through
one link while credits are free, so that the spacing at the desc port and at
the lane is the same.
A, B and C are TEIDs of one direction whose keys share bits 9:2 (one bearer
set) and differ in bits 31:10, and D is a TEID in another bearer set.
F and G are flow IDs of one flow set.
Unless a case says otherwise, every descriptor has ``gtp_s`` set, carries
the next GTP-U sequence number of its TEID and the next TCP sequence number
of its flow, and has the same timestamp.
A wrong state then shows up as an event or as a wrong count in a readout.
The first descriptor of each TEID allocates its entry and raises no event.

.. list-table::
   :header-rows: 1
   :widths: 7 45 48

   * - case
     - sequence at the lane (cycle of each descriptor)
     - expected outcome
   * - P1
     - A at 0 and 1
     - no event, ``next_seq`` of A advanced twice (result handed over in UP)
   * - P2
     - A at 0 and 2
     - as P1 (UP register)
   * - P3
     - A at 0 and 3, D at 2
     - as P1 (CL register), and D's entry is not touched
   * - P4
     - A with F at 0, A with G at 4
     - no event and no use of the inverted read word (WB register), with F
       and G both present in their set afterwards
   * - P5
     - A with F at 0, B with G at 1, A with G at 2, A with G at 4
     - no event, the last A continues from the A at 2 (UP register over WB
       register) and the last G from the G at 2 (UP register over CL
       register)
   * - P6
     - A at 0, B at 1, both new in an empty set
     - A in way 0, B in way 1, neither overwritten
   * - P7
     - A at 0, B at 1, C at 2 in an empty set, then A at 3
     - C replaces A in way 0, B stays in way 1, and the second A allocates
       again in way 0, replacing C, without an event
   * - P8
     - F at 0 and G at 1 with any bearers
     - F in way 0, G in way 1 of the flow set
   * - P9
     - A at 0 with sequence n, A at 1 with sequence n-2 and a TCP segment
       far ahead of its flow
     - no event, the bearer counts a reorder, and a flow readout shows
       ``next_seq`` unchanged by the second segment
   * - P10
     - readouts of A's set and way swept over a burst of A descriptors, so
       that some readout arrives one to four cycles behind a write
     - every readout returns the entry left by the descriptors before it
   * - P11
     - the first descriptor in the first cycle that ``desc0_ready`` allows
       after ``rst_n``
     - a new entry without an event, no inverted read word
   * - M1
     - a descriptor that raises an event, then a descriptor without an
       event right behind it in the same lane, ``evt_ready`` high
     - ``req_credit`` = 2 in one cycle, and ``CREDITS`` reads 16 for the
       lane once idle (R4)
   * - M2
     - ``evt_ready`` low until events wait in the macros, then events
       arriving in the cycles around the rise of ``evt_ready``
     - events leave in exact descriptor order (R8)
   * - M3
     - ``evt_ready`` held low until a lane's credits are 0, then a readout
       of that lane
     - the readout completes (R6)
   * - M4
     - ``RDO_CMD`` write A, ``presetn`` for one ``pclk`` cycle while A's
       readout is still in the lane, ``RDO_CMD`` write B in the first
       ``pclk`` cycle after release
     - B completes with B's entry (R7, the token alone repeats)
   * - M5
     - ``RDO_CMD`` write A, ``presetn`` after the ``clk`` side has captured
       A's entry but before ``apb_pready``, then access B right after
       release
     - B completes with B's entry, never A's
   * - M6
     - a readout completes, ``rst_n`` alone, an access during
       initialization, then two readouts once ``STATUS.ready`` is 1
     - the access during initialization ends with ``apb_pslverr``, and each
       readout returns its own entry

Most cases come from the counterexamples of the broken copies above.
P1 to P4 and P6 come from the copies without the corresponding forward or UP
rule, P5 from the copy that prefers the CL register, P10 from the readout
copy and P11 from the early credits.
M1 to M5 come from the copies for R4, R8, R6 and the two ``presetn`` rules,
and M6 from the first run of the message model.
P7 to P9 follow from rules 10 to 12 and the flow rule without a
counterexample behind them.
