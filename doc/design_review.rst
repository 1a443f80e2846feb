Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan.
A second review read the plan again later.
The changes made at closure, after RTL freeze, were reviewed in the same way
(rows C1 to C3), and the plan and interface as changed were then given to one
more reviewer with the requirements alone (rows C4 onward).
Every finding below was worked as a concrete case, and the plan or the
specification was changed where the case held.
The sections of the plan on release 1.1 (rows E1 to E3) and on the 1 GHz
grade (rows F1 to F4) were reviewed the same way, and row G1 is the grade's
change to the RTL, decided from the trial run G1.
Rows H1 to H3, and the present form of C11, are faults of release 1.1 that
tests at the ports of ``tla_top`` showed at ``SKID_DEPTH`` 4 and 1.
The last column names the bench run (``+test=NAME`` of ``tb/tla_tb.sv``),
model test or flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With ``evt_ready`` registered at the port, a ready pattern of 1, 0, 1
       loses an event, and ready held high shows each event twice.
       The safe registered form halves the port rate.
     - serious
     - ``evt_ready`` acts in the same cycle, only on the load enables of a
       two-entry output skid; everything behind it sees a registered ready.
     - ``random`` (seeds 1 and 2) with random ``evt_ready`` against the
       model's event stream; ``stall`` drains at one event per clock
   * - R2
     - A bearer carries flows F1 and F2. GTP-U 101 (F1) is lost, 102 (F2)
       reports the gap, and 103 (F1) then opens a TCP hole, so one loss is
       reported twice.
     - serious
     - A transport-loss epoch in the bearer, stored by the flow; a hole is
       radio or core loss only when the epochs match.
     - ``tests/test_model.py``; ``directed``
   * - R3
     - GTP-U 501 arrives before 500; 501 moves the flow on and 500's segment
       is then reported as an after-tap retransmit. A pure ACK matches the
       retransmit rule too.
     - serious
     - TCP rows are skipped when the bearer is behind; retransmit needs
       ``tcp_len`` above 0; TCP compares are modulo 2^32.
     - ``tests/test_model.py`` (reorder, duplicate, pure ACK, FIN);
       ``directed``; ``workload`` with 37% pure ACKs
   * - R4
     - An event leaves the lane FIFO in the cycle in which another descriptor
       retires without one; a one-bit credit return loses a credit, and the
       lane starves after 16 such cycles.
     - serious
     - ``req_credit`` is two bits wide and carries 0, 1 or 2 credits.
     - ``credits``: events on every second descriptor with random
       ``evt_ready``, ``CREDITS`` reads 16 per lane at every idle point
   * - R5
     - With ``SKID_DEPTH`` 1 and arbitration from the skid head only, a link
       takes two descriptors in three cycles (667 permille).
     - serious
     - The crossbar takes the port register directly while the skid is
       empty.
     - ``make skid-sweep``: the workload at depths 1 to 4, each 1000 permille
   * - R6
     - ``evt_ready`` held low fills every event slot and the credits run out;
       a readout waiting for a credit or behind events holds ``pready`` low
       until the host drains events.
     - serious
     - A readout needs no credit, one is outstanding at a time, and it
       returns on the lane's own rdo port.
     - ``readout``: readouts of all four lanes with ``evt_ready`` held low
   * - R7
     - ``presetn`` alone during a readout; the late readout completes the
       next access with the wrong data.
     - serious
     - ``presetn`` is synchronized into ``clk`` and clears the pending access;
       an access carries a token. Because the token restarts at 0 on both
       sides, a readout issued before the reset is also marked stale and
       the next readout waits for it.
     - ``apb_reset``: 36 timings and lengths of ``presetn`` during a
       readout, each followed by an access in the first ``pclk`` cycle
   * - R8
     - After a long stall, event E51 bypasses into the staging ahead of E5
       to E50, which sit in the macros.
     - serious
     - Bypass only while the macros hold no event and no macro read is in
       flight.
     - ``stall``: 11 stall lengths up to 700 events, events arriving at
       release, exact order
   * - R9
     - Every horizontal cut of the west region is crossed by all four skid
       heads (776 wires); in 30 um that is about 95% of the tracks after
       derating.
     - serious
     - West region of about 40 um, confirmed at the first global route of
       the top; M7 over the lanes may carry part of the bus.
     - run T1 in ``runs/``: first global route of ``tla_top`` at 43.2 um,
       0 overflow, congestion map
   * - R10
     - The top has only vertical M7 over the lanes, so nets between the
       west and east regions cannot cross a lane.
     - minor
     - A south channel under ``u_lane0``, at most 10 um, registered at both
       ends.
     - ``make check-floorplan-top`` (6.48 um between lanes, 8.64 um south);
       run T1, global route of the top with 0 overflow
   * - R11
     - A gated register bank with synchronous reset, enabled only by its
       write strobe, is never clocked in reset, so control outputs stay
       unknown.
     - minor
     - A gated bank with reset flops is enabled during reset too.
     - ``make check-xprop`` (``scripts/xcheck_sim.py``), four-state Icarus
       simulation of both levels after reset
   * - R12
     - 48 lost segments of 1,460 bytes make a 70,080-byte hole, which a
       16-bit size reports as 4,544.
     - minor
     - Event sizes saturate at 65,535.
     - ``tests/test_model.py``; ``directed``
   * - R13
     - A flow entry read as two separate readouts straddles an eviction and
       mixes two flows.
     - minor
     - One readout returns the whole entry, two beats on rdo.
     - ``hazard``: flow and bearer readouts while the set is evicted
   * - S1
     - A segment lost before the tap opens a hole; its later retransmission
       lies below ``next_seq`` and is reported as an after-tap retransmit,
       although the tap never saw it.
     - serious
     - The flow keeps the open hole (16 bits of its start and its length);
       a segment inside it fills it and raises no event. A new hole replaces
       an open one, and only 16 bits of the start are kept, so a segment 64
       KB below can be taken for a fill (a stated limit).
     - ``tests/test_model.py``; ``directed``
   * - S2
     - A tunnel without GTP-U sequence numbers raises radio and core holes,
       and a bearer first seen without a sequence number raises a false gap
       at its first numbered packet.
     - serious
     - A ``seq_valid`` bit in the bearer; gaps, radio and core holes need
       ``gtp_s`` and ``seq_valid`` already set.
     - ``tests/test_model.py``; ``directed``
   * - S3
     - GTP-U 12 (flow G) is a gap, 11 (flow F) is behind and yet refreshes
       F's epoch, so F's next in-order segment shows a false radio hole.
     - serious
     - The flow's epoch changes only when its TCP rows run and the segment
       starts at or ahead of ``next_seq`` or extends beyond it.
     - ``tests/test_model.py``; ``directed``
   * - P1
     - During initialization ``STATUS.ready`` can never be read as 0,
       because every access to a ``clk`` register fails then.
     - minor
     - None in the logic; the interface says that the host polls
       ``STATUS`` until a read completes without error.
     - ``clk_reset``
   * - P2
     - The four 64-bit rdo buses run down the west region to the APB slave
       beside the crossbar heads, adding about 260 wires to the busiest cut.
     - minor
     - None. The first global route of the top has no overflow with the
       four buses in place, so they stay separate.
     - run T1 in ``runs/``, global route of ``tla_top``
   * - P3
     - The message model found that readout data from before an ``rst_n``
       could complete a later access that reused the same token, if the
       ``pclk`` side kept its copy of the acknowledge across the ``clk``
       reset.
     - serious
     - The handshake in the ``clk`` domain is reset only by the synchronized
       ``presetn`` and keeps running through ``rst_n``, answering with
       ``pslverr``, while the lanes' reset drops every readout in flight.
     - ``make model`` (``messages.m``, mode ``RESETS``); ``clk_reset`` with a
       readout under way when ``rst_n`` falls
   * - P4
     - Ages are bits 23:20 of the timestamp, so packets within one age step
       tie, and a tie evicts way 0 even when it was filled by the previous
       descriptor. A set under pressure from three tunnels keeps replacing
       way 0.
     - minor
     - None yet. A finer age needs wider entry fields or a recency bit per
       set, and both entries are full. The rule stands as specified and is
       listed as a weakness.
     - ``tests/test_model.py`` (victim cases); ``hazard``
   * - S4
     - Bearer B and flow F hold epoch 0. B is evicted and allocated anew,
       again at epoch 0, and the GTP-U packet that carried F's next bytes
       is lost meanwhile, so F's next segment shows a radio hole. Four gaps
       of B while F is idle bring a 2-bit epoch back to F's value in the
       same way. Either way a transport loss is reported as radio or core
       loss.
     - serious
     - The epoch is 8 bits in both entries. A gap adds one to the bearer's
       own epoch, and an allocation loads a lane-wide counter that advances
       at every bearer allocation. A false match now needs 256 gaps while
       the flow is idle, or one reallocation in about 256 under a flow that
       outlived its bearer. Changed at closure, after RTL freeze.
     - ``tests/test_model.py`` (``test_bearer_reallocated_under_live_flow``,
       ``test_five_gaps_while_flow_idle``); ``directed``
   * - S5
     - The sequence space of a segment must count SYN and FIN, or a SYN, a
       SYN-ACK or a FIN is taken for a hole or a retransmission.
     - minor
     - The interface already counts a segment as ``tcp_len`` + SYN + FIN.
     - ``directed``: SYN, SYN-ACK, data, FIN and the last ACK of one flow,
       with no event
   * - C1
     - With the epoch loaded from the lane counter at every gap, B and F
       hold 40, the counter comes round to 40, GTP-U 102 carrying F's bytes
       is lost, 103 reports the gap and B draws 40 again, so 104 shows a
       1,400-byte radio hole for a loss already reported.
     - serious
     - A gap moves the bearer's own epoch on by one. The counter is used
       only at an allocation and advances only then.
     - ``tests/test_model.py`` (``test_c1_counter_comes_round``,
       ``test_c1_after_three_gaps``); ``directed``
   * - C2
     - With the macro clocks gated, 9 of the 16 clock pins of a lane still
       toggle every cycle of the workload, so a lane falls only from 58.6 to
       about 42 mW and the top's drop from 5.7% to about 4.1%, still above
       2.25%.
     - serious
     - The flow macros are read only for descriptors with TCP fields or a
       flow readout. The top's grid is rebuilt from a breakdown of the drop
       by layer and via, and the lane's abstract gives its supply pins
       where its current rises into M6.
     - lane and top power before and after, and the top's IR figure and
       its breakdown, in the run records
   * - C3
     - Two new tunnels offered to one lane in one cycle are granted in
       either order, so their bearers draw counter values 0 and 1 in either
       order, and a model that takes one descriptor at a time cannot
       predict a readout of the epoch.
     - minor
     - The interface states that the epoch's value is free and only whether
       a flow's epoch equals its bearer's is defined. Readout checks mask
       the epoch fields and compare the flow's with the bearer's where both
       are read.
     - ``readout``, ``directed`` and ``hazard`` readout checks
   * - C4
     - With ``evt_ready`` held low and a lane's credits at 0, a descriptor
       accepted at a desc port waits in the port register while a readout,
       which needs no credit, is granted ahead of it. Which descriptors a
       lane has received cannot be seen at the top's ports, so the readout's
       expected value is undefined there.
     - serious
     - The interface makes the order free against descriptors accepted but
       not yet granted, and gives the port-level rule that a bench uses.
     - ``readout`` with ``evt_ready`` held low; readout checks accept the
       entry before and after each such descriptor
   * - C5
     - A flow whose bearer is allocated anew in a cycle in which another
       link allocates in the same lane takes part in the free grant order,
       so whether its next hole is radio loss depends on that order.
     - serious
     - The interface states the outcome as free in that case, and the
       vector generator asserts that no expected event depends on it.
     - ``make vectors`` (generator assertion)
   * - C6
     - The plan kept a fallback that moved slow nets onto M7 over the lanes,
       which are now reserved for power, and gave the M7 straps no extent.
     - serious
     - The fallback is removed; the region grows instead. M7 over the lane
       column carries only power, at the width and pitch the plan gives.
     - global route of the top (M7 usage over the lanes) and the top's IR
       run
   * - C7
     - The lane's supply pins are drawn as pieces of its M6 straps between
       its V5 vias, so a top M7 strap that lands over a V5 via position
       meets no pin piece and gets no V6 via, on every lane at once.
     - minor
     - The top's M7 straps over the lanes stand on a 1.28 um pitch and are
       0.544 um wide, so every strap crosses about 23 pin pieces of each
       lane strap whatever its offset, and a 0.12 um gap over a V5 via is
       always bridged by the pieces on both sides.
     - top grid check (``check_power_grid`` in the grid stage) and the top's
       IR run
   * - C8
     - A bearer allocated at counter value c and its flow F take c; two
       gaps bring both to c + 2; B2 evicts B and takes c + 1; B comes back
       and takes c + 2, equal to F's, so F's next hole is reported as radio
       loss. With a step of 1 the false-match rate is far above one in 256
       when few allocations separate an eviction from the reallocation.
     - minor
     - The allocation counter steps by 85, which is odd, so it still runs
       through all 256 values, and one to eight allocations give offsets of
       83 or more. Changed at closure, after RTL freeze.
     - ``tests/test_model.py``; ``directed``; ``epoch``
   * - C9
     - Plan and interface disagreed on whether a descriptor that allocates
       a bearer can raise a flow event, which epoch a hitting flow stores,
       and whether a duplicate acknowledgement compares with the old or the
       new ``high_ack``.
     - minor
     - The interface states each rule once and the plan follows it.
     - ``tests/test_model.py``; ``directed``
   * - C10
     - The rate claim held only for the workload's pattern; with a random
       lane choice per link, head-of-line blocking keeps a link well below
       one descriptor per clock at any skid depth.
     - minor
     - The interface and the plan define the rate for traffic in which the
       four links address four different lanes in every cycle.
     - ``workload``; ``make skid-sweep``
   * - C11
     - ``desc_ready`` is a register with a synchronous reset from the reset
       synchronizer, so after a fall of ``rst_n`` it is still high at the
       first edge, and the descriptor taken there is cleared from the port
       register and lost (80 in 20 resets with every link busy).
     - serious
     - ``desc<i>_ready`` and ``evt_valid`` are their registers ANDed with
       the synchronizer's output, and ``apb_pready`` likewise on ``pclk``,
       so none is high at an edge that finds its domain in reset, the first
       edge included.
     - ``clk_reset``, ``pclk_reset``
   * - C12
     - Sizes and floorplan figures in the plan were those of an older lane
       outline and of ``SKID_DEPTH`` 2, and the die formula did not give the
       built die.
     - minor
     - The plan's tables and formulas were brought to runs S1, P4 and this
       rebuild.
     - ``make check-floorplan``, ``make check-floorplan-top``
   * - C13
     - The interface gave no bound on the ``pclk`` cycles of an access, and
       said that every lane input was registered, which ``scan_en`` and
       ``test_mode`` are not.
     - minor
     - The bound is stated from the bench, and the statement covers the
       functional inputs only.
     - ``readout``, ``apb_reset``
   * - E1
     - Release 1.1 (``DESC_STALL``). The ``pclk`` side decides which
       accesses need ``clk``, and a read of word 28 would still complete
       there with ``pslverr``, so the new ``clk`` read words are never
       reached. An ECO of the ``clk`` side alone fails equivalence on the
       slave's state and handshake registers.
     - serious
     - ``clk_read`` covers words 24 to 31 for reads, writes to them still
       complete locally with ``pslverr``, and the ECO rewrites this ``pclk``
       cone with the read multiplexer.
     - ``desc_stall`` and the 1.0 runs on the patched bench (reads and
       writes of every word); ``eco/stall/cones.py`` proves the patched
       netlist's five slave endpoints equal to the resynthesized RTL's;
       sign-off ``equiv`` of ``tla_top_stall`` against the resynthesized patched RTL (run R2, passed)
   * - E2
     - Release 1.1. No ``[frozen]`` item names an instance, so with
       placement kept every removed gate of the rewritten cones fails, and so
       does a 1.0 cell that legalization moves.
     - serious
     - ``[frozen]`` keeps ports, pins, pin order, outline and placement, the
       removed cells go under ``except`` with their reason, and every 1.0
       cell is locked while the new cells are legalized.
     - ``frozen`` of ``tla_top_stall`` with ``cells_removed`` and
       ``cells_moved`` among its goals (run R2: 8 removed, all excepted, 0 moved)
   * - E3
     - Release 1.1. Nearly every flop around the ingress port register and
       the APB banks sits behind a clock gate, and a stall flop on such a
       leaf never samples a stall.
     - serious
     - ``flow/eco_stall.tcl`` hangs the new flops only on leaves with no
       clock gate between them and the ``clk`` port (148 such leaves in the
       1.0 top, 24 of them used in run R2).
     - ``desc_stall`` with ``evt_ready`` held low until every link stalls;
       gate-level simulation of the ECO netlist (sign-off ``gatesim`` of ``tla_top_stall``, run R2, passed)
   * - F1
     - 1 GHz grade. The update loop loses 111 ps against 900 MHz, and the
       lane's register paths had only +35.4 ps in L7, so the loop may need
       76 to 106 ps, while SLVT gave 67 ps on the longest register path at
       the first synthesis (run S1).
     - serious
     - A trial times L8 at 1.000 ns before any layout. It gives -49.23 ps
       on the loop (``up_bsame`` to ``cl_fentry``), which SLVT logic and an
       LVT launch flop can close, so the lane's RTL is not changed.
     - run G1 (trial); placed timing of ``tla_lane_1000`` before the tree;
       sign-off slack of ``tla_lane_1000``
   * - F2
     - 1 GHz grade. The 1.1 top's worst path runs from ``head_request``
       through the crossbar's grant into a skid entry's gate enable, and
       closed with +15.45 ps at 900 MHz, so it misses by about 96 ps at
       1 GHz. An LVT gate and a later tap give at most about 50 ps.
     - serious
     - The grant leaves the gate enables (row G1).
     - run G1 (-95.55 ps on ``u_ingress2.g_entry[3]``); sign-off slack of
       ``tla_top_1000``
   * - F3
     - 1 GHz grade. The flow's SDCs leave ``scan_en`` free and time shift
       paths at the ``clk`` period, so the ``scan_en`` to ``scan_out``
       feed-through has 17 ps between its 500 and 450 ps budgets and every
       repair chases it. The 1.1 ECO's summary shows -4.9 ns for the same
       reason.
     - minor
     - The grade's flow reads the functional SDC, with ``scan_en`` and
       ``test_mode`` at 0, and the top's shift rounds read the shift SDC at
       10 ns. Only the lane's timing views come from the SDC with scan left
       free, because the top's shift mode needs their scan arcs. The 1.1
       ECO stage reports its func and shift figures after its database is
       written.
     - the flow's stage reports of ``tla_top_1000`` against sign-off (run
       G4: -7.11 ps in the last summary, -7.114 ps at sign-off); the 1.1
       ECO's summary against sign-off of ``tla_top_stall`` (equal, B4
       record)
   * - F4
     - 1 GHz grade. Figures of the plan were off (the loss of 111 ps, the
       top's basis of +15.45 ps, the lane's basis L8, single-gate speed-ups
       of 15 to 18% and 32 to 36% at SS).
     - minor
     - Corrected in the plan. The power figures hold with the macro models
       scaled to 1 GHz (1.67 and 2.23 mW).
     - sign-off power and IR of ``tla_lane_1000`` and ``tla_top_1000``
   * - G1
     - 1 GHz grade. In the 1.1 ingress a skid entry's gate enable is
       ``skid_push[head_grant]`` and the write pointer's decode, so the
       crossbar's grant reaches four clock gates per link. Run G1 reads
       -95.55 ps at 1.000 ns from ``head_request[8]`` to the enable of
       ``u_ingress2.g_entry[3]``.
     - serious
     - Each ingress gets ``SKID_DEPTH + 1`` physical slots. The slot at the
       write pointer is always free, and it is written in every cycle in
       which the port register holds a descriptor, so the enable is
       ``port_valid`` and the write pointer's decode, both from flops. The
       grant only moves the pointers, the count and ``port_valid``, which
       are D pins. The count behind ``desc_ready`` and every port cycle stay
       as in 1.1. It costs 194 flops and a gate per link, and a slot write
       in each cycle in which the port register holds a descriptor.
     - the twelve runs of the 1.1 bench on the grade's copy (all pass);
       ``workload`` at ``SKID_DEPTH`` 1 to 4 (1000 permille each); mutants
       of ``tla_top_1000`` and five hand-made mutants of the ingress, of
       which the one without ``port_valid`` in the enable survives because
       it changes only power (run G2); sign-off slack of ``tla_top_1000``
   * - H1
     - A flow first seen at a SYN (ACK clear, ``tcp_ack`` 0) took
       ``high_ack`` 0, and every later acknowledgement in the upper half of
       the space lay behind it, so ``high_ack`` never moved and no duplicate
       was counted. A RST with ACK clear and ``tcp_ack`` 0 counted as a
       duplicate.
     - serious
     - The acknowledgement field is read only with ACK set. A new flow
       takes ``high_ack`` 0 without ACK, 0 stands for no acknowledgement,
       and the next one is taken whatever its distance. A duplicate needs
       ACK.
     - ``directed`` phase 9 (readouts give ``high_ack`` 0x9abc03e8 and
       ``dupack_count`` 2, and 0 after the RST); model tests ``AckField``
   * - H2
     - A new connection on a reused flow id was compared with the old
       connection's ``next_seq``, so its segments raised after-tap
       retransmits until its sequence passed the old one, or its SYN a
       65,535-byte hole.
     - serious
     - A SYN that hits while the bearer is not behind starts the flow again
       as a new flow, with no flow event. A SYN of the same connection that
       arrives after its later segments on a bearer without GTP-U numbers
       moves the flow back, which the interface states.
     - ``directed`` phase 9 (cases a, b and retransmitted SYN and SYN-ACK);
       model tests ``SynRestart``
   * - H3
     - The SYN of a new connection on a reused flow id came in GTP-U 8, after
       GTP-U 9 of the same tunnel had overtaken it. With the bearer behind,
       the flow only aged, and the six segments of the new connection that
       followed raised after-tap retransmits for bytes the tap had never
       seen.
     - serious
     - Every SYN that hits starts the flow again, whatever the bearer state.
       Behind the bearer the flow takes the bearer's epoch plus 128, so that
       a late copy of a connection's own SYN, which moves the flow back,
       makes its next forward segment a hole that only moves the flow on.
       The cost, a true hole right after a late SYN going unreported, is
       stated in the interface.
     - ``directed`` phase 14 (case a on link 2, a delayed SYN on link 3 and
       a duplicated SYN on link 0, with readouts) and the late SYN-ACK of
       phase 9; model tests ``SynRestart``
