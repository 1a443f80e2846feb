#!/usr/bin/env python3
"""Writes the testbench vectors in tests/cases from the reference model."""

import argparse
import copy
import os
import random
import sys
from dataclasses import replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tla_model as m  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES = os.path.join(ROOT, "tests", "cases")

# Word addresses in a case file, 256-bit words
HEADER_BASE = 0x0000
CMD_BASE = 0x0010
CMD_MAX = 0x0FF0
RDO_BASE = 0x1000
RDO_MAX = 0x2000
DESC_BASE = 0x3000
DESC_MAX = 0x2000
EVT_BASE = 0xB000
EVT_MAX = 0x1000
TEMPLATE_BASE = 0xF000
TEMPLATE_MAX = 0x0400

# Bench commands
OP_WAIT = 1
OP_GATE = 2
OP_WAIT_ACCEPT = 3
OP_WAIT_IDLE = 4
OP_EVT_MODE = 5
OP_APB_READ = 6
OP_APB_WRITE = 7
OP_READOUT = 8
OP_CHECK_COUNTERS = 9
OP_CLK_RESET = 10
OP_PCLK_RESET = 11
OP_DRAIN_CHECK = 12
OP_WAIT_READY = 13
OP_FIGURES = 14
OP_PHASE = 15
OP_EXPECT_STALL = 16
OP_BURST = 17
OP_BURST_STOP = 18
OP_EPOCH_CHECK = 19

READY_HIGH = 0
READY_LOW = 1
READY_RANDOM = 2

# APB read flags
EXPECT_ERROR = 1
ERROR_ALLOWED = 2

# Reset flags
ACCESS_IN_FLIGHT = 1
READS_IN_RESET = 2
WRITE_IN_FLIGHT = 2
TEST_MODE = 4
RESET_WRITE = 8
NO_FIRST_ACCESS = 16
SHORT_PULSE = 32
AFTER_REQUEST = 64
SETTLE = 128
HOLD_OFFERS = 256
AT_COMPLETION = 512

# Readout flags
READ_BACK_COMMAND = 1

MASK_RDO_CMD = 0x33FF
MASK_CREDITS = 0xFFFFF


class Watch:
    """Every value that one table entry takes while traffic runs past a readout."""

    def __init__(self, model, command):
        self.command = command
        self.values = [candidate(model, command)]
        self.written = None

    def update(self, model):
        value = candidate(model, command=self.command)
        if value != self.values[-1]:
            self.values.append(value)


def candidate(model, command):
    """Expected RDO_DATA words as (value, mask); an invalid entry is only checked for valid = 0.

    The epoch's value is left out, because it depends on the crossbar's grant order."""
    value = model.readout(command)
    if value & 1:
        epoch = m.FLOW_EPOCH if command & 1 else m.BEARER_EPOCH
        return value & ~epoch, ((1 << 128) - 1) ^ epoch
    if command & 1:
        return 0, 1
    return 0, ((1 << 128) - 1) ^ ((1 << 64) - 2)


def allocations_to(lane, target):
    """Bearer allocations that bring the lane's allocation counter to target"""
    count = ((target - lane.allocation_counter) * m.ALLOCATION_INVERSE) % 256
    assert (lane.allocation_counter + count * m.ALLOCATION_STEP) & m.EPOCH_MASK == target
    return count


def tables(model):
    """Both tables of every lane with the epochs left out"""
    return [([[m.without_epoch(entry) for entry in ways] for ways in lane.bearers],
             [[m.without_epoch(entry) for entry in ways] for ways in lane.flows]) for lane in model.lanes]


class Case:
    def __init__(self, name, seed=1):
        self.name = name
        self.rng = random.Random(f"{name}-{seed}")
        self.noise = random.Random(f"{name}-{seed}-noise")
        self.model = m.Analyzer()
        self.links = [[] for _ in range(m.LANES)]
        self.events = [[] for _ in range(m.LANES)]
        self.templates = [[] for _ in range(m.LANES)]
        self.burst_total = 0
        self.commands = []
        self.candidates = []
        self.resets = 0
        self.owner = {}
        self.teid_link = {}
        self.watches = []
        self.used_keys = set()
        self.used_flows = set()
        self.timed = False
        self.barriers = []
        self.bursting = {}
        self.budget = 20000
        self.summary = {"events": 0}

        # Epoch origins, for the checks that no expected result depends on crossbar grant order
        self.gated = [0] * m.LANES
        self.quiescent = False
        self.bearer_number = 0
        self.bearer_incarnation = {}
        self.flow_origin = {}
        self.window = []
        self.free_epochs = set()
        self.mixed_lanes = set()
        self.epoch_decisions = []

    # Identifiers

    def teid(self, lane, bearer_set, tag=None):
        while True:
            key_tag = self.rng.getrandbits(22) if tag is None else tag
            key = (key_tag << 10) | (bearer_set << 2) | lane
            if key not in self.used_keys:
                break
            assert tag is None, "key in use"
        self.used_keys.add(key)
        return m.unmix(key)

    def flow_id(self, lane, flow_set, tag=None):
        while True:
            flow_tag = self.rng.getrandbits(13) if tag is None else tag
            flow = m.flow_id_for(flow_set, flow_tag)
            if (lane, flow) not in self.used_flows:
                break
            assert tag is None, "flow in use"
        self.used_flows.add((lane, flow))
        return flow

    # Traffic

    def claim(self, resource, link):
        owner = self.owner.setdefault(resource, link)
        assert owner == link, f"{self.name}: {resource} used by links {owner} and {link}"

    def send(self, link, desc, gap=0):
        owner = self.teid_link.setdefault(desc.teid, link)
        assert owner == link, f"{self.name}: teid {desc.teid:#x} on links {owner} and {link}"
        lane, bearer_set, _ = m.bearer_index(desc.teid, desc.dir)
        self.claim((lane, 0, bearer_set), link)
        if desc.tcp_valid:
            self.claim((lane, 1, m.flow_index(desc.flow_id)[0]), link)
        desc.pack()
        out = self.model.process(desc)
        assert not (out.flow_case == "restart" and out.bearer_state == "gap"), (self.name, link)
        self.follow_epochs(desc, out, link)
        self.quiescent = False
        index = len(self.links[link])
        self.links[link].append((desc, gap, self.resets))
        if out.event:
            self.events[link].append((out.event, index, self.resets, self.timed))
            self.summary["events"] += 1
        for watch in self.watches:
            watch.update(self.model)
        return out

    def follow_epochs(self, desc, out, link=None):
        """Tracks which bearer allocation each flow's epoch came from.

        Allocations of different links in one lane between two idle points take the counter's values in
        grant order. A hole decision or an epoch check that compares epochs of two allocations then depends
        on that order when either allocation is one of those, which write() rejects."""
        lane = self.model.lane_of(desc.teid)
        bearer_key = (lane, out.bearer_set, out.bearer_way)
        if out.bearer_state == "new":
            assert link is not None, (self.name, "allocation in a burst")
            self.bearer_number += 1
            self.bearer_incarnation[bearer_key] = self.bearer_number
            self.window.append((lane, link, self.bearer_number))
        bearer = self.bearer_incarnation[bearer_key]
        if not desc.tcp_valid:
            return
        flow_key = (lane, out.flow_set, out.flow_way)
        if out.bearer_state == "in_order" and out.flow_case == "hole":
            self.epoch_decisions.append((self.flow_origin[flow_key], bearer, f"hole on flow {desc.flow_id:#x}"))
        if out.flow_case in ("new", "restart", "in_order", "hole", "overlap"):
            self.flow_origin[flow_key] = bearer

    def order_free(self, desc):
        """Whether desc would decide a hole on epochs whose equality may depend on grant order.

        Allocations in the open window count as free, because another link may still allocate in their
        lane before the window closes."""
        out = self.peek(desc)
        if not (desc.tcp_valid and out.bearer_state == "in_order" and out.flow_case == "hole"):
            return False
        lane = self.model.lane_of(desc.teid)
        origin = self.flow_origin[lane, out.flow_set, out.flow_way]
        bearer = self.bearer_incarnation[lane, out.bearer_set, out.bearer_way]
        open_window = {number for _, _, number in self.window}
        return origin != bearer and bool({origin, bearer} & (self.free_epochs | open_window))

    def defined_order(self, desc):
        """A hole on a flow whose bearer was allocated again since its last segment goes without a GTP-U
        number, because whether it is radio or core loss depends on the grant order of allocations."""
        if self.order_free(desc):
            desc.gtp_s = 0
            desc.gtp_seq = 0
        return desc

    def without_restart_gap(self, desc):
        """A SYN that would restart its flow and report a gap goes without a GTP-U number, because whether
        the restart also suppresses the gap's event is not settled."""
        if desc.tcp_valid and desc.tcp_flags & m.SYN:
            out = self.peek(desc)
            if out.flow_case == "restart" and out.bearer_state == "gap":
                desc.gtp_s = 0
                desc.gtp_seq = 0
        return desc

    def close_window(self):
        for lane in range(m.LANES):
            allocations = [(link, number) for where, link, number in self.window if where == lane]
            if len({link for link, _ in allocations}) > 1:
                self.free_epochs.update(number for _, number in allocations)
                self.mixed_lanes.add(lane)
        self.window = []

    def peek(self, desc):
        """Outcome of a descriptor without keeping its updates."""
        lane = self.model.lanes[self.model.lane_of(desc.teid)]
        _, bearer_set, _ = m.bearer_index(desc.teid, desc.dir)
        flow_set = m.flow_index(desc.flow_id)[0]
        bearers = list(lane.bearers[bearer_set])
        flows = list(lane.flows[flow_set])
        out = lane.process(desc, self.model.class_en)
        lane.bearers[bearer_set][:] = bearers
        lane.flows[flow_set][:] = flows
        return out

    def pending(self):
        return [len(descs) for descs in self.links]

    # Commands

    def command(self, op, select=0, a=0, b=0, c=0, d=0, e=0):
        for value in (a, b, c, d, e):
            assert 0 <= value < (1 << 32)
        self.commands.append(op | select << 8 | a << 16 | b << 48 | c << 80 | d << 112 | e << 144)

    def phase(self, number):
        self.command(OP_PHASE, a=number)

    def gate(self, links=range(m.LANES)):
        for link in links:
            self.gated[link] = len(self.links[link])
            self.command(OP_GATE, select=link, a=len(self.links[link]))

    def wait(self, cycles):
        self.command(OP_WAIT, a=cycles)
        self.budget += cycles

    def wait_accept(self, link, count):
        self.command(OP_WAIT_ACCEPT, select=link, a=count)

    def wait_idle(self, quiet=40):
        self.command(OP_WAIT_IDLE, a=quiet)
        if self.gated == self.pending():
            self.close_window()
            self.quiescent = True
        self.budget += 400

    def sync(self, quiet=40):
        self.gate()
        self.wait_idle(quiet)

    def evt_mode(self, mode, permille=500):
        self.command(OP_EVT_MODE, select=mode, a=permille)

    def apb_read(self, address, expect=0, mask=0xFFFFFFFF, flags=0):
        self.command(OP_APB_READ, a=address, b=expect, c=mask, d=flags)
        self.budget += 80

    def apb_write(self, address, data, flags=0):
        self.command(OP_APB_WRITE, a=address, b=data, d=flags)
        self.budget += 80

    def add_candidates(self, values):
        start = len(self.candidates)
        self.candidates.extend(values)
        return start, len(values)

    def readout(self, lane, table, way, index, flags=0):
        command = m.readout_command(lane, table, way, index)
        start, count = self.add_candidates([candidate(self.model, command)])
        self.command(OP_READOUT, a=command, b=start, c=count, d=flags)
        self.budget += 500

    def exact_readout(self, lane, table, way, index):
        """Readout that compares the epoch too, in a lane whose allocations since the clk reset came from one
        link at a time"""
        assert self.quiescent and lane not in self.mixed_lanes, (self.name, "epoch depends on grant order")
        command = m.readout_command(lane, table, way, index)
        start, count = self.add_candidates([(self.model.readout(command), (1 << 128) - 1)])
        self.command(OP_READOUT, a=command, b=start, c=count)
        self.budget += 500

    def watch(self, lane, table, way, index):
        watch = Watch(self.model, m.readout_command(lane, table, way, index))
        self.watches.append(watch)
        return watch

    def readout_watched(self, watch, flags=0):
        if watch.written is None or watch.written[1] != len(watch.values):
            watch.written = self.add_candidates(watch.values)
        start, count = watch.written
        self.command(OP_READOUT, a=watch.command, b=start, c=count, d=flags)
        self.budget += 500

    def close_watch(self, watch):
        self.watches.remove(watch)

    def readout_all(self, entries, limit=None):
        entries = sorted(entries)
        if limit is not None and len(entries) > limit:
            entries = sorted(self.rng.sample(entries, limit))
        for lane, table, way, index in entries:
            self.readout(lane, table, way, index)

    def epoch_relation(self, bearer, flow):
        """Reads a bearer and a flow entry, whose epochs must be equal exactly when the model's are."""
        self.readout(*bearer)
        self.readout(*flow)
        bearer_epoch = m.Bearer.unpack(self.model.readout(m.readout_command(*bearer))).epoch
        flow_epoch = m.Flow.unpack(self.model.readout(m.readout_command(*flow))).epoch
        self.command(OP_EPOCH_CHECK, a=int(bearer_epoch == flow_epoch))
        assert self.quiescent, (self.name, "epoch check while traffic may still run")
        self.epoch_decisions.append((self.flow_origin[flow[0], flow[3], flow[2]],
                                     self.bearer_incarnation[bearer[0], bearer[3], bearer[2]],
                                     f"epoch check of bearer {bearer} and flow {flow}"))

    def check_counters(self):
        self.command(OP_CHECK_COUNTERS)
        self.budget += 800

    def set_class_en(self, value):
        self.apb_write(m.REG_CLASS_EN, value)
        self.model.class_en = value
        self.barriers.append((self.pending(), "class_en", value))

    def wait_ready(self):
        self.command(OP_WAIT_READY)
        self.budget += 3000

    def clk_reset(self, low_cycles, flags=0, address=m.REG_DESC_COUNT, data=0, fall_ps=0):
        """rst_n falls fall_ps after a rising edge of clk, or 0.3 ns after a falling edge when 0.

        With HOLD_OFFERS the links that run a burst keep offering through the reset, and the word on each
        port at the fall is taken first after the initialization. Only a one-word template says which word
        that is. Returns the descriptors so held."""
        self.command(OP_CLK_RESET, a=low_cycles, b=flags, c=address, d=data, e=fall_ps)
        held = []
        if flags & HOLD_OFFERS:
            for link, descs in sorted(self.bursting.items()):
                assert len(descs) == 1, (self.name, link)
                held.append((link, descs[0]))
        self.bursting = {}
        self.close_window()
        self.mixed_lanes = set()
        self.bearer_incarnation = {}
        self.flow_origin = {}
        self.quiescent = False
        self.barriers.append((self.pending(), "reset", held))
        self.model.reset()
        self.resets += 1
        self.owner = {}
        for link, desc in held:
            lane, bearer_set, _ = m.bearer_index(desc.teid, desc.dir)
            self.claim((lane, 0, bearer_set), link)
            if desc.tcp_valid:
                self.claim((lane, 1, m.flow_index(desc.flow_id)[0]), link)
            out = self.model.process(desc)
            self.follow_epochs(desc, out, link)
            assert out.event is None, self.name
        self.budget += low_cycles + 3000
        return held

    def pclk_reset(self, low_pclk, delay, flags=0, address=0, data=0):
        self.command(OP_PCLK_RESET, a=low_pclk, b=delay, c=flags, d=address, e=data)
        self.budget += 20 * low_pclk + delay + 100

    def short_pclk_reset(self, offset_ps, width_ps, delay, flags=0, address=0, data=0):
        self.command(OP_PCLK_RESET, a=width_ps | offset_ps << 16, b=delay, c=flags | SHORT_PULSE, d=address,
                     e=data)
        self.budget += delay + (300 if flags & SETTLE else 100)

    def expect_stall(self):
        self.command(OP_EXPECT_STALL)

    def drain_check(self, count):
        self.command(OP_DRAIN_CHECK, a=count)

    def figures(self, skip, window):
        self.command(OP_FIGURES, a=skip, b=window)

    def burst(self, templates, count=0):
        """The bench repeats each link's template for count descriptors, or until stop_bursts when 0.

        A pass over the templates must leave the tables as they were, so that every pass raises the same
        events. A burst without a count can stop anywhere, so there each descriptor alone must do so. Gaps
        move a bearer's epoch on in every pass, so the epochs are set to where all passes take them."""
        for link, descs in templates.items():
            assert descs and (count == 0 or count % len(descs) == 0), (self.name, link)
            for desc in descs:
                owner = self.teid_link.setdefault(desc.teid, link)
                assert owner == link, f"{self.name}: teid {desc.teid:#x} on links {owner} and {link}"
                lane, bearer_set, _ = m.bearer_index(desc.teid, desc.dir)
                self.claim((lane, 0, bearer_set), link)
                if desc.tcp_valid:
                    self.claim((lane, 1, m.flow_index(desc.flow_id)[0]), link)

        self.quiescent = False
        before = copy.deepcopy([(lane.bearers, lane.flows) for lane in self.model.lanes])
        before_without_epochs = tables(self.model)
        counters = [lane.allocation_counter for lane in self.model.lanes]
        starts = {}
        for link, descs in templates.items():
            starts[link] = len(self.templates[link])
            for desc in descs:
                out = self.model.process(desc)
                self.follow_epochs(desc, out)
                assert out.event is None or out.event.lane == self.model.lane_of(desc.teid)
                self.templates[link].append((desc, out.event))
                if count == 0:
                    assert out.event is None, self.name
                    assert [(lane.bearers, lane.flows) for lane in self.model.lanes] == before, self.name
            assert len(self.templates[link]) <= TEMPLATE_MAX, (self.name, link)
        assert tables(self.model) == before_without_epochs, self.name
        assert [lane.allocation_counter for lane in self.model.lanes] == counters, self.name
        for lane, (bearers, flows) in zip(self.model.lanes, before):
            assert lane.flows == flows, self.name
            for bearer_set, ways in enumerate(bearers):
                link = self.owner.get((lane.index, 0, bearer_set))
                if link not in templates or count == 0:
                    continue
                passes = count // len(templates[link])
                for way, entry in enumerate(ways):
                    step = lane.bearers[bearer_set][way].epoch - entry.epoch
                    lane.bearers[bearer_set][way].epoch = (entry.epoch + passes * step) & m.EPOCH_MASK

        for link, descs in templates.items():
            self.command(OP_BURST, select=link, a=count, b=starts[link], c=len(descs))
            if count:
                passes = count // len(descs)
                self.summary["events"] += passes * sum(event is not None for _, event in
                                                       self.templates[link][starts[link]:])
                self.burst_total += count
            else:
                self.bursting[link] = descs
        self.budget += 2 * count

    def stop_bursts(self, links=range(m.LANES)):
        for link in links:
            self.command(OP_BURST_STOP, select=link)
            self.bursting.pop(link, None)

    def start(self):
        self.wait_ready()
        self.apb_read(m.REG_STATUS, 1, 1)

    def check_order_free(self):
        """Replays the links one after another between barriers: events and tables must not change."""
        model = m.Analyzer()
        events = [[] for _ in range(m.LANES)]
        position = [0] * m.LANES
        for lengths, kind, value in self.barriers + [(self.pending(), "end", None)]:
            for link in reversed(range(m.LANES)):
                for index in range(position[link], lengths[link]):
                    out = model.process(self.links[link][index][0])
                    if out.event:
                        events[link].append((out.event, index))
                position[link] = lengths[link]
            if kind == "class_en":
                model.class_en = value
            elif kind == "reset":
                model.reset()
                for _, desc in value:
                    model.process(desc)
        for link in range(m.LANES):
            assert events[link] == [(event, index) for event, index, _, _ in self.events[link]], (self.name, link)
        assert tables(model) == tables(self.model), self.name

    # Output

    def write(self):
        self.check_order_free()
        self.close_window()
        for origin, bearer, what in self.epoch_decisions:
            assert origin == bearer or not {origin, bearer} & self.free_epochs, \
                f"{self.name}: {what} depends on the grant order of bearer allocations"
        assert len(self.commands) <= CMD_MAX, (self.name, len(self.commands))
        assert len(self.candidates) <= RDO_MAX, (self.name, len(self.candidates))
        for link in range(m.LANES):
            assert len(self.links[link]) <= DESC_MAX, (self.name, link)
            assert len(self.events[link]) <= EVT_MAX, (self.name, link)
        assert not self.watches, self.name

        total_desc = sum(len(descs) for descs in self.links)
        cycles = self.budget + 3 * total_desc
        header = [
            len(self.commands) | len(self.candidates) << 32 | cycles << 64,
            sum(len(descs) << (32 * link) for link, descs in enumerate(self.links)),
            sum(len(events) << (32 * link) for link, events in enumerate(self.events)),
            sum(len(words) << (32 * link) for link, words in enumerate(self.templates)),
        ]
        lines = ["// Written by model/gen_cases.py, do not edit: run make vectors"]
        repeated = f" and {self.burst_total} repeated" if self.burst_total else ""
        lines.append(f"// {self.name}: {total_desc} descriptors{repeated}, {self.summary['events']} events, "
                     f"{len(self.commands)} commands, {len(self.candidates)} readout values")

        def section(base, words):
            if words:
                lines.append(f"@{base:04x}")
                lines.extend(f"{word:064x}" for word in words)

        section(HEADER_BASE, header)
        section(CMD_BASE, self.commands)
        section(RDO_BASE, [value | mask << 128 for value, mask in self.candidates])
        for link in range(m.LANES):
            section(DESC_BASE + link * DESC_MAX,
                    [desc.pack() | gap << 192 | resets << 208 for desc, gap, resets in self.links[link]])
            section(EVT_BASE + link * EVT_MAX,
                    [event.pack() | index << 64 | resets << 96 | int(timed) << 104
                     for event, index, resets, timed in self.events[link]])
            section(TEMPLATE_BASE + link * TEMPLATE_MAX,
                    [desc.pack() | (event.pack() if event else 0) << 192 for desc, event in self.templates[link]])
        path = os.path.join(CASES, f"{self.name}.hex")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return path


class Tunnel:
    """One tunnel direction as the probe sees it, with its inner TCP flows."""

    def __init__(self, case, link, lane, bearer_set, direction=None, gtp_s=True, tag=None, teid=None):
        rng = case.rng
        self.case = case
        self.link = link
        self.lane = lane
        self.teid = case.teid(lane, bearer_set, tag) if teid is None else teid
        self.dir = rng.getrandbits(1) if direction is None else direction
        self.gtp_s = gtp_s
        self.next_gtp = rng.getrandbits(16)
        self.flows = []

    def add_flow(self, flow_set, tag=None, isn=None):
        flow = TcpFlow(self, self.case.flow_id(self.lane, flow_set, tag), isn)
        self.flows.append(flow)
        return flow

    def take_gtp(self, skip=0):
        seq = (self.next_gtp + skip) & m.MASK16
        self.next_gtp = (seq + 1) & m.MASK16
        return seq


class TcpFlow:
    def __init__(self, tunnel, flow_id, isn=None):
        rng = tunnel.case.rng
        self.tunnel = tunnel
        self.flow_id = flow_id
        self.next_seq = rng.getrandbits(32) if isn is None else isn
        self.ack = rng.getrandbits(32)
        self.sent = []
        self.lost = []

    def segment(self, length, flags=m.ACK | m.PSH, lose=False):
        seq = self.next_seq
        span = length + (1 if flags & m.SYN else 0) + (1 if flags & m.FIN else 0)
        self.next_seq = (seq + span) & m.MASK32
        record = (seq, length, flags)
        if lose:
            self.lost.append(record)
        else:
            self.sent.append(record)
            del self.sent[:-32]
        return record


class Clock:
    """Capture timestamps of one link."""

    def __init__(self, rng, step):
        self.rng = rng
        self.step = step
        self.time = rng.getrandbits(32)

    def __call__(self):
        self.time = (self.time + self.rng.randint(1, self.step)) & m.MASK32
        return self.time


def noise_fields(tunnel, flow=None):
    """TCP fields for a packet without a segment, which the lane must ignore.

    Most name a live flow of the tunnel with a sequence number that would be in order, open a hole or
    look like a retransmit, so that taking them for a segment shows in the events."""
    rng = tunnel.case.noise
    if flow is None and tunnel.flows and rng.random() < 0.6:
        flow = rng.choice(tunnel.flows)
    if flow is not None:
        flow_id, base, ack = flow.flow_id, flow.next_seq, flow.ack
    else:
        flow_id, base, ack = rng.getrandbits(20), rng.getrandbits(32), rng.getrandbits(32)
    offset = rng.choice((0, rng.randint(1, 3000), rng.randint(1, 1 << 20), -rng.randint(1, 3000),
                         rng.getrandbits(32)))
    return {
        "flow_id": flow_id,
        "tcp_seq": (base + offset) & m.MASK32,
        "tcp_ack": (ack + rng.choice((0, rng.randint(1, 4000), rng.getrandbits(32)))) & m.MASK32,
        "tcp_len": rng.choice((0, 1460, rng.randint(1, 1460), rng.getrandbits(16))),
        "tcp_flags": rng.choice((m.ACK | m.PSH, m.ACK, rng.getrandbits(8))),
    }


def packet(tunnel, time, gtp=None, flow=None, record=None, ack=None, flags=None, reserved=0, noise=None):
    """Descriptor for tunnel; gtp is a sequence number, None for gtp_s = 0.

    Without a flow the TCP fields carry noise, given or drawn, and tcp_valid stays 0."""
    desc = m.Descriptor(teid=tunnel.teid, dir=tunnel.dir, timestamp=time, reserved=reserved)
    if gtp is not None:
        desc.gtp_seq = gtp
        desc.gtp_s = 1
    if flow is None:
        for name, value in (noise or noise_fields(tunnel)).items():
            setattr(desc, name, value)
    else:
        seq, length, record_flags = record
        desc.tcp_valid = 1
        desc.flow_id = flow.flow_id
        desc.tcp_seq = seq
        desc.tcp_len = length
        desc.tcp_flags = record_flags if flags is None else flags
        desc.tcp_ack = flow.ack if ack is None else ack
    return desc


def next_gtp(tunnel):
    return tunnel.take_gtp() if tunnel.gtp_s else None


# Traffic mixes


def quiet_packet(case, tunnel, time, rng, pure_ack_share=1 / 3):
    """An ordinary packet that raises no event: data, pure ACK or non-TCP."""
    choice = rng.random()
    flow = rng.choice(tunnel.flows) if tunnel.flows else None
    gtp = tunnel.next_gtp if tunnel.gtp_s else None
    candidates = []
    if flow is not None:
        if choice < pure_ack_share:
            duplicate = rng.random() < 0.1
            ack = flow.ack if duplicate else (flow.ack + rng.randint(1, 3000)) & m.MASK32
            candidates.append(("ack", flow, (flow.next_seq, 0, m.ACK), ack))
        elif choice < 0.96:
            if flow.lost and rng.random() < 0.2:
                candidates.append(("fill", flow, flow.lost[0], None))
            length = rng.choice((1460, 1460, 1400, 536, rng.randint(1, 1460)))
            candidates.append(("data", flow, None, length))
        candidates.append(("ack", flow, (flow.next_seq, 0, m.ACK), flow.ack))
    candidates.insert(0 if choice >= 0.96 else len(candidates), ("none", None, None, None))

    for kind, flow, record, extra in candidates:
        if kind == "data":
            record = (flow.next_seq, extra, m.ACK | m.PSH)
            desc = packet(tunnel, time, gtp, flow, record)
        elif kind == "ack":
            desc = packet(tunnel, time, gtp, flow, record, ack=extra)
        elif kind == "fill":
            desc = packet(tunnel, time, gtp, flow, record)
        else:
            desc = packet(tunnel, time, gtp)
        if case.peek(desc).event is not None:
            if kind == "fill":
                flow.lost.pop(0)
            continue
        if tunnel.gtp_s:
            tunnel.take_gtp()
        if kind == "data":
            flow.segment(extra)
        elif kind == "ack":
            flow.ack = extra
        elif kind == "fill":
            flow.lost.pop(0)
            flow.sent.append(record)
        return desc
    raise AssertionError("no quiet packet")


def loss_packet(case, tunnel, time, rng):
    """A packet that shows loss: a transport gap, a hole or an after-tap retransmit."""
    flow = rng.choice(tunnel.flows) if tunnel.flows else None
    kind = rng.choice(("gap", "hole", "retransmit")) if flow else "gap"
    if kind == "gap" and tunnel.gtp_s:
        gtp = tunnel.take_gtp(skip=rng.randint(1, 3))
        if flow is None:
            return packet(tunnel, time, gtp)
        record = flow.segment(rng.choice((1460, 1200)))
        return packet(tunnel, time, gtp, flow, record)
    if flow is None:
        return packet(tunnel, time, next_gtp(tunnel))
    if kind == "hole" or not flow.sent:
        for _ in range(rng.randint(1, 3)):
            flow.segment(1460, lose=True)
        record = flow.segment(1460)
        return packet(tunnel, time, next_gtp(tunnel), flow, record)
    record = rng.choice(flow.sent[-8:])
    return packet(tunnel, time, next_gtp(tunnel), flow, record)


def wild_packet(case, tunnel, time, rng):
    """Any packet at all, for random traffic."""
    gtp = None
    if tunnel.gtp_s or rng.random() < 0.05:
        r = rng.random()
        if r < 0.05:
            gtp = tunnel.take_gtp(skip=rng.randint(1, 4))
        elif r < 0.06:
            gtp = tunnel.take_gtp(skip=rng.choice((200, 9000, 32766)))
        elif r < 0.09:
            gtp = (tunnel.next_gtp - 1) & m.MASK16
        elif r < 0.12:
            gtp = (tunnel.next_gtp - rng.randint(2, 40)) & m.MASK16
        elif r < 0.13:
            gtp = (tunnel.next_gtp + rng.randint(32768, 65535)) & m.MASK16
        else:
            gtp = tunnel.take_gtp()
    if rng.random() < 0.05 and tunnel.gtp_s:
        gtp = None
    reserved = rng.getrandbits(1)
    if not tunnel.flows or rng.random() < 0.06:
        return packet(tunnel, time, gtp, reserved=reserved)

    flow = rng.choice(tunnel.flows)
    r = rng.random()
    ack = flow.ack
    if rng.random() < 0.6:
        ack = (flow.ack + rng.randint(0, 4000)) & m.MASK32
    elif rng.random() < 0.1:
        ack = (flow.ack - rng.randint(1, 4000)) & m.MASK32
    flow.ack = ack if m.ahead32(ack, flow.ack) else flow.ack
    if r < 0.35:
        record = flow.segment(rng.choice((1460, 1000, 536, rng.randint(1, 1460))))
    elif r < 0.55:
        record = (flow.next_seq, 0, m.ACK)
    elif r < 0.62:
        for _ in range(rng.randint(1, 4)):
            flow.segment(rng.choice((1460, 700)), lose=True)
        record = flow.segment(1460)
    elif r < 0.64:
        # a hole larger than the 16-bit size field
        for _ in range(rng.randint(45, 90)):
            flow.segment(1460, lose=True)
        record = flow.segment(1460)
    elif r < 0.72 and flow.lost:
        seq, length, flags = flow.lost.pop(rng.randrange(len(flow.lost)))
        if rng.random() < 0.3 and length > 2:
            part = rng.randint(1, length - 1)
            flow.lost.append(((seq + part) & m.MASK32, length - part, flags))
            length = part
        record = (seq, length, flags)
    elif r < 0.8 and flow.sent:
        record = rng.choice(flow.sent)
    elif r < 0.84 and flow.sent:
        seq, length, flags = flow.sent[-1]
        record = ((seq + length // 2) & m.MASK32, length, flags)
        flow.next_seq = (record[0] + length) & m.MASK32
    elif r < 0.87:
        record = flow.segment(rng.randint(0, 300), flags=m.ACK | m.FIN)
    elif r < 0.89:
        flow.next_seq = rng.getrandbits(32)
        record = flow.segment(0, flags=m.SYN | (m.ACK if rng.random() < 0.5 else 0))
    elif r < 0.91:
        record = (flow.next_seq, 0, rng.choice((m.ACK | m.RST, m.RST)))
    elif r < 0.95:
        record = (rng.choice((flow.next_seq, (flow.next_seq - 1) & m.MASK32)), 0,
                  rng.choice((m.ACK, m.ACK | m.FIN)))
    else:
        record = ((flow.next_seq + rng.randint(-3000, 3000)) & m.MASK32, rng.randint(0, 1460),
                  rng.choice((m.ACK, m.ACK, 0)) | rng.getrandbits(3) << 5)
    desc = packet(tunnel, time, gtp, flow, record, ack=ack, reserved=reserved)
    return case.without_restart_gap(case.defined_order(desc))


def setup_tunnels(case, link, lane, count, bearer_sets, flow_sets, flows_per_tunnel, gtp_s_share=1.0):
    rng = case.rng
    tunnels = []
    for number in range(count):
        tunnel = Tunnel(case, link, lane, bearer_sets[number % len(bearer_sets)],
                        gtp_s=rng.random() < gtp_s_share)
        for flow_number in range(flows_per_tunnel):
            tunnel.add_flow(flow_sets[(number * flows_per_tunnel + flow_number) % len(flow_sets)])
        tunnels.append(tunnel)
    return tunnels


def link_sets(link, count, rng, total=64):
    """Set numbers of one link: the low two bits are the link."""
    return [4 * j + link for j in rng.sample(range(total), count)]


def touched(case, links=range(m.LANES), since=None):
    """Every way of every set that the given links have used, as readout selectors."""
    entries = set()
    for link in links:
        for desc, _, resets in case.links[link][since[link] if since else 0:]:
            if resets != case.resets:
                continue
            lane, bearer_set, _ = m.bearer_index(desc.teid, desc.dir)
            for way in range(m.WAYS):
                entries.add((lane, 0, way, bearer_set))
                if desc.tcp_valid:
                    entries.add((lane, 1, way, m.flow_index(desc.flow_id)[0]))
    return entries


def check_idle_state(case):
    case.apb_read(m.REG_CREDITS, m.CREDITS_IDLE, MASK_CREDITS)
    case.check_counters()


# Cases


def workload():
    """All four links every cycle, each cycle's descriptors in four different lanes."""
    case = Case("workload")
    rng = case.rng
    case.start()

    tunnels = {}
    for link in range(m.LANES):
        for lane in range(m.LANES):
            bearer_sets = link_sets(link, 16, rng)
            flow_sets = [4 * j + link for j in range(32)]
            pool = setup_tunnels(case, link, lane, 16, bearer_sets, [0], 0, gtp_s_share=0.9)
            for number, tunnel in enumerate(pool):
                tunnel.add_flow(flow_sets[2 * number])
                tunnel.add_flow(flow_sets[2 * number + 1])
            tunnels[link, lane] = pool

    clocks = [Clock(rng, 2000) for _ in range(m.LANES)]
    slots = 64 + 4096 + 240
    case.timed = True
    for slot in range(slots):
        loss_link = (slot // 8) % m.LANES if slot % 8 == 0 and slot >= 16 else None
        for link in range(m.LANES):
            lane = (link + slot) % m.LANES
            tunnel = rng.choice(tunnels[link, lane])
            time = clocks[link]()
            if link == loss_link and rng.random() < 0.7:
                desc = loss_packet(case, tunnel, time, rng)
            elif rng.random() < 0.01 and tunnel.gtp_s and tunnel.flows and tunnel.flows[0].sent:
                # a duplicated GTP-U packet
                flow = tunnel.flows[0]
                desc = packet(tunnel, time, (tunnel.next_gtp - 1) & m.MASK16, flow, flow.sent[-1])
                if case.peek(desc).event is not None:
                    desc = quiet_packet(case, tunnel, time, rng)
            else:
                desc = quiet_packet(case, tunnel, time, rng)
            out = case.send(link, desc)
            assert out.event is None or link == loss_link
    case.timed = False

    case.evt_mode(READY_HIGH)
    case.gate()
    case.wait_idle()
    case.figures(64, 4096)
    check_idle_state(case)
    for lane in range(m.LANES):
        pool = tunnels[lane, lane]
        _, bearer_set, _ = m.bearer_index(pool[0].teid, pool[0].dir)
        flow_set = m.flow_index(pool[0].flows[0].flow_id)[0]
        case.readout(lane, 0, 0, bearer_set)
        case.readout(lane, 1, 0, flow_set)
    return case


def random_traffic(seed):
    """Random traffic on small pools of tunnels and flows, with random evt_ready."""
    case = Case("random", seed)
    case.name = f"random_{seed}"
    rng = case.rng
    case.start()
    heavy = seed % 2 == 0

    pools = []
    for link in range(m.LANES):
        pool = []
        for lane in range(m.LANES):
            bearer_sets = link_sets(link, 2 if heavy else 4, rng)
            flow_sets = [4 * j + link for j in rng.sample(range(32), 2 if heavy else 5)]
            pool += setup_tunnels(case, link, lane, 5 if heavy else 6, bearer_sets, flow_sets,
                                  rng.randint(1, 3), gtp_s_share=0.85)
        pools.append(pool)
    clocks = [Clock(rng, 1 << 19) for _ in range(m.LANES)]

    phases = 4
    per_phase = 300 if heavy else 260
    for number in range(phases):
        case.phase(number + 1)
        if number:
            case.set_class_en(rng.choice((0xF, 0xF, 0x7, 0xA, 0x5, 0x0, 0xE)))
        for link in range(m.LANES):
            favourite = rng.choice(pools[link])
            for _ in range(per_phase):
                tunnel = favourite if heavy and rng.random() < 0.4 else rng.choice(pools[link])
                r = rng.random()
                gap = 0 if r < 0.7 else rng.randint(1, 4) if r < 0.95 else rng.randint(10, 60)
                case.send(link, wild_packet(case, tunnel, clocks[link](), rng), gap)
        case.evt_mode(READY_RANDOM, rng.choice((150, 400, 700, 950)) if heavy else rng.choice((500, 800, 950)))
        case.sync()
        check_idle_state(case)
        entries = sorted(touched(case))
        case.readout_all(rng.sample(entries, min(len(entries), 10)))
    case.set_class_en(0xF)
    return case


def hazards():
    """Back-to-back requests on one key, one set, and allocation and eviction races."""
    case = Case("hazard")
    rng = case.rng
    case.start()
    case.evt_mode(READY_HIGH)

    def patterns(link, lane, clock):
        sets = link_sets(link, 6, rng)
        flow_sets = [4 * j + link for j in rng.sample(range(32), 3)]
        same = [Tunnel(case, link, lane, sets[0]) for _ in range(3)]
        for tunnel in same:
            tunnel.add_flow(flow_sets[0])
            tunnel.add_flow(flow_sets[1])
        other = Tunnel(case, link, lane, sets[1])
        other.add_flow(flow_sets[2])
        a, b, c = same

        def data(tunnel, flow_number=0, skip=0, lose=0, gap=0):
            flow = tunnel.flows[flow_number]
            for _ in range(lose):
                flow.segment(1000, lose=True)
            record = flow.segment(1000)
            desc = packet(tunnel, clock(), tunnel.take_gtp(skip), flow, record)
            case.send(link, case.defined_order(desc), gap)

        # one key back to back: in order, gaps, holes, a duplicate
        for _ in range(6):
            data(a)
        for step in range(6):
            data(a, skip=step % 2)
        for step in range(6):
            data(a, flow_number=step % 2, lose=step % 3)
        flow = a.flows[0]
        case.send(link, packet(a, clock(), (a.next_gtp - 1) & m.MASK16, flow, flow.sent[-1]))
        for record in list(flow.lost):
            case.send(link, packet(a, clock(), a.take_gtp(), flow, record))
        flow.lost.clear()
        case.send(link, packet(a, clock(), a.take_gtp(), flow, flow.sent[-2]))

        # the same key again after 1 to 6 others of the same set
        for distance in range(1, 7):
            data(a, skip=1)
            for step in range(distance - 1):
                data(b if step % 2 else other, lose=step % 2)
            data(a, lose=1)

        # two new keys of one set back to back, then a third that evicts
        fresh = [Tunnel(case, link, lane, sets[2]) for _ in range(4)]
        for tunnel in fresh:
            tunnel.add_flow(flow_sets[2])
        for tunnel in fresh[:3]:
            data(tunnel)
        data(fresh[3])
        data(fresh[0], skip=2)
        data(fresh[1], skip=2)

        # three keys of one set in turn, each evicting the oldest
        ring = [Tunnel(case, link, lane, sets[3]) for _ in range(3)]
        for tunnel in ring:
            tunnel.add_flow(flow_sets[0])
        for step in range(18):
            data(ring[step % 3], skip=step % 2)

        # flows of one set in turn, in two tunnels
        for step in range(12):
            tunnel = a if step % 2 else b
            data(tunnel, flow_number=(step // 2) % 2, lose=(step // 3) % 2)

        # gap on one flow, then holes on the other flow right behind it
        data(b, flow_number=0, skip=1)
        data(b, flow_number=1, lose=1)
        data(b, flow_number=1, lose=1)
        data(b, flow_number=0, lose=2)

        # duplicate acknowledgements and FIN back to back
        flow = c.flows[0]
        for step in range(5):
            record = (flow.next_seq, 0, m.ACK)
            case.send(link, packet(c, clock(), c.take_gtp(), flow, record, ack=flow.ack))
        record = flow.segment(10, flags=m.ACK | m.FIN)
        case.send(link, packet(c, clock(), c.take_gtp(), flow, record))
        case.send(link, packet(c, clock(), c.take_gtp(), flow, record))

        # random bursts on three keys and three flow sets
        for _ in range(150):
            tunnel = rng.choice(same)
            case.send(link, wild_packet(case, tunnel, clock(), rng))

    # Each link in its own lane, all links in lane 0, then two links for each of two lanes
    for number, lane_of_link in enumerate(([0, 1, 2, 3], [0, 0, 0, 0], [2, 2, 1, 1])):
        case.phase(number + 1)
        since = case.pending()
        for link in range(m.LANES):
            clock = Clock(rng, rng.choice((1 << 16, 1 << 20, 1 << 21)))
            patterns(link, lane_of_link[link], clock)
        case.sync()
        check_idle_state(case)
        case.readout_all(touched(case, since=since), limit=40)

    # Flow entries read while their set is being evicted
    case.phase(4)
    link, lane = 1, 3
    flow_set = 4 * 7 + link
    bearer_set = 4 * 9 + link
    tunnels = [Tunnel(case, link, lane, bearer_set) for _ in range(3)]
    flows = [tunnel.add_flow(flow_set) for tunnel in tunnels for _ in range(2)]
    clock = Clock(rng, 1 << 20)
    for round_number in range(2):
        watches = [case.watch(lane, 1, way, flow_set) for way in range(m.WAYS)]
        watches += [case.watch(lane, 0, way, bearer_set) for way in range(m.WAYS)]
        for step in range(1200):
            flow = flows[step % len(flows)] if round_number != 1 else rng.choice(flows)
            tunnel = flow.tunnel
            record = flow.segment(rng.choice((1000, 0)))
            case.send(link, packet(tunnel, clock(), tunnel.take_gtp(), flow, record))
        case.gate()
        for watch in watches[:2] * 2 + watches[2:]:
            case.readout_watched(watch)
        for watch in watches:
            case.close_watch(watch)
        case.wait_idle()
    check_idle_state(case)
    case.readout_all(touched(case, links=[link]), limit=12)

    # Each link alone in its lane, so that the lane sees the link's order
    case.phase(5)
    since = case.pending()
    for link in range(m.LANES):
        neighbours(case, link, link, Clock(rng, 1 << 16))
    case.sync()
    check_idle_state(case)
    case.readout_all(touched(case, since=since), limit=64)
    return case


def free_sets(case, link, lane, table, count):
    """Sets of one link with both ways still invalid in the lane, table 0 for bearers and 1 for flows."""
    total = 64 if table == 0 else 32
    ways = case.model.lanes[lane].bearers if table == 0 else case.model.lanes[lane].flows
    sets = [4 * j + link for j in range(total) if not any(entry.valid for entry in ways[4 * j + link])]
    assert len(sets) >= count, (case.name, link, lane, table)
    return case.rng.sample(sets, count)


def stamp(rng, now):
    """A timestamp whose bits 23:20 are now."""
    return rng.getrandbits(32) & ~(0xF << 20) | now << 20


def neighbours(case, link, lane, clock):
    """Requests that depend on a write one to four requests ahead in the same lane."""
    rng = case.rng
    bearer_sets = free_sets(case, link, lane, 0, 10)
    flow_sets = free_sets(case, link, lane, 1, 11)
    main = Tunnel(case, link, lane, bearer_sets[0])
    for flow_set in flow_sets[:2]:
        main.add_flow(flow_set)
    filler = Tunnel(case, link, lane, bearer_sets[1])
    filler.add_flow(flow_sets[2])

    def segment(tunnel, flow, time=None, length=1000, lose=0):
        for _ in range(lose):
            flow.segment(length, lose=True)
        desc = packet(tunnel, clock() if time is None else time, tunnel.take_gtp(), flow, flow.segment(length))
        case.send(link, desc)

    def fill(count):
        for step in range(count):
            if step % 2:
                case.send(link, packet(filler, clock(), filler.take_gtp()))
            else:
                segment(filler, filler.flows[0])

    for flow in main.flows:
        segment(main, flow)

    # A packet without TCP that names a live flow, one to four requests ahead of that flow's next segment
    for distance in (1, 2, 3, 4, 4, 3, 2, 1):
        for flow in main.flows:
            for offset in (rng.randint(1, 5000), -rng.randint(1, 900), 0):
                noise = noise_fields(main, flow)
                noise["tcp_seq"] = (flow.next_seq + offset) & m.MASK32
                noise["tcp_len"] = rng.choice((100, 1000, 1460))
                case.send(link, packet(main, clock(), main.take_gtp(), noise=noise))
                fill(distance - 1)
                segment(main, flow, lose=int(offset == 0))

    # The same with an unknown flow of the same set, half of them with a transport gap
    for distance in (1, 2, 3, 4):
        for flow in main.flows:
            flow_set, _ = m.flow_index(flow.flow_id)
            stranger = m.flow_id_for(flow_set, rng.getrandbits(13))
            if stranger == flow.flow_id:
                continue
            noise = noise_fields(main)
            noise["flow_id"] = stranger
            case.send(link, packet(main, clock(), main.take_gtp(skip=distance % 2), noise=noise))
            fill(distance - 1)
            segment(main, flow)

    # Victims chosen by the age of an entry written one to four requests earlier. Ways hold now 3 and 5,
    # the older one is used again at now 9, and a new key at now 10 must then evict the other way.
    for number, distance in enumerate((1, 2, 3, 4)):
        bearer_set = bearer_sets[2 + 2 * number]
        flow_set = flow_sets[3 + 2 * number]
        older, newer, incoming = (Tunnel(case, link, lane, bearer_set) for _ in range(3))
        for tunnel in (older, newer, incoming):
            tunnel.add_flow(flow_set)
        segment(older, older.flows[0], time=stamp(rng, 3))
        segment(newer, newer.flows[0], time=stamp(rng, 5))
        fill(6)
        segment(older, older.flows[0], time=stamp(rng, 9))
        fill(distance - 1)
        out = case.send(link, packet(incoming, stamp(rng, 10), incoming.take_gtp(), incoming.flows[0],
                                     incoming.flows[0].segment(500)))
        assert (out.bearer_state, out.bearer_way, out.flow_case, out.flow_way) == ("new", 1, "new", 1)

        # The evicted key comes back behind the survivors, so that ages 9 and 10 decide again
        segment(newer, newer.flows[0], time=stamp(rng, 11))
        fill(distance - 1)
        segment(older, older.flows[0], time=stamp(rng, 12))

    # The same decisions for the flow table alone, in one bearer
    for number, distance in enumerate((1, 2, 3, 4)):
        flow_set = flow_sets[4 + 2 * number]
        owner = Tunnel(case, link, lane, bearer_sets[3 + 2 * number])
        older, newer, incoming = (owner.add_flow(flow_set) for _ in range(3))
        segment(owner, older, time=stamp(rng, 14))
        segment(owner, newer, time=stamp(rng, 0))
        fill(6)
        segment(owner, older, time=stamp(rng, 4))
        fill(distance - 1)
        segment(owner, incoming, time=stamp(rng, 5))
        segment(owner, newer, time=stamp(rng, 6))

    for _ in range(60):
        case.send(link, wild_packet(case, rng.choice((main, filler)), clock(), rng))


def directed():
    """The APB map, the review's cases and the special cases of the processing rules, then bearers
    allocated anew under live flows."""
    case = Case("directed")
    rng = case.rng
    case.start()
    case.evt_mode(READY_HIGH)

    # Register map at reset
    case.phase(1)
    case.apb_read(m.REG_ID, m.ID_VALUE)
    case.apb_read(m.REG_ID | 3, m.ID_VALUE)
    case.apb_read(m.REG_CLASS_EN, 0xF, 0xF)
    case.apb_read(m.REG_CREDITS, m.CREDITS_IDLE, MASK_CREDITS)
    for number in range(4):
        case.apb_read(m.REG_EVT_COUNT + 4 * number, 0)
        case.apb_read(m.REG_DESC_COUNT + 4 * number, 0)
    for address in (0x024, 0x028, 0x03C, 0x050, 0x05C, 0x070, 0x100, 0x7FC, 0xFFC):
        case.apb_read(address, flags=EXPECT_ERROR)
        case.apb_write(address, 0xFFFFFFFF, flags=EXPECT_ERROR)
    for address in (m.REG_ID, m.REG_STATUS, m.REG_CREDITS, m.REG_RDO_DATA, m.REG_RDO_DATA + 12,
                    m.REG_EVT_COUNT, m.REG_DESC_COUNT + 12):
        case.apb_write(address, 0x5A5A5A5A, flags=EXPECT_ERROR)
    case.apb_read(m.REG_ID, m.ID_VALUE)
    case.apb_read(m.REG_STATUS, 1, 1)
    case.apb_read(m.REG_CREDITS, m.CREDITS_IDLE, MASK_CREDITS)
    case.apb_read(m.REG_DESC_COUNT + 12, 0)
    case.set_class_en(0x5)
    case.apb_read(m.REG_CLASS_EN | 2, 0x5, 0xF)
    case.set_class_en(0xF)
    case.apb_write(m.REG_RDO_CMD, 0x31FE)
    case.apb_read(m.REG_RDO_CMD, 0x31FE, MASK_RDO_CMD)
    case.readout(2, 0, 1, 0x7F, flags=READ_BACK_COMMAND)
    case.readout(3, 1, 1, 0x55, flags=READ_BACK_COMMAND)

    clocks = [Clock(rng, 1 << 12) for _ in range(m.LANES)]
    flow_sets = {link: [4 * j + link for j in range(32)] for link in range(m.LANES)}
    set_number = {link: 0 for link in range(m.LANES)}

    def tunnel(link, lane, direction=0, flows=2, gtp_s=True, tag=None):
        number = set_number[link]
        set_number[link] += 1
        assert number < 64, (link, number)
        made = Tunnel(case, link, lane, 4 * number + link, direction, gtp_s, tag)
        for flow_number in range(flows):
            made.add_flow(flow_sets[link][(2 * number + flow_number) % 32], isn=0)
        return made

    def send(link, made, gtp, flow=None, seq=0, length=0, flags=m.ACK | m.PSH, ack=0, time=None):
        desc = packet(made, clocks[link]() if time is None else time, gtp,
                      made.flows[flow] if flow is not None else None, (seq, length, flags), ack=ack)
        return case.send(link, desc)

    def finish(since):
        case.sync()
        case.readout_all(touched(case, since=since))

    def way_of(ways, tag):
        return next(way for way, entry in enumerate(ways) if entry.valid and entry.tag == tag)

    def bearer_entry(made):
        lane, bearer_set, tag = m.bearer_index(made.teid, made.dir)
        return lane, 0, way_of(case.model.lanes[lane].bearers[bearer_set], tag), bearer_set

    def flow_entry(made, flow):
        flow_set, tag = m.flow_index(made.flows[flow].flow_id)
        return made.lane, 1, way_of(case.model.lanes[made.lane].flows[flow_set], tag), flow_set

    def allocate(link, lane, count, spare):
        """count new bearers of link in lane, none of them in the set spare"""
        sets = [4 * j + link for j in range(64) if 4 * j + link != spare]
        for number in range(count):
            made = Tunnel(case, link, lane, sets[number % len(sets)])
            assert send(link, made, None).bearer_state == "new"

    def quiet(out, case_name="in_order"):
        assert (out.flow_case, out.raised) == (case_name, 0), (out.flow_case, out.raised)

    # Epochs. Each link has its own lane, so that the allocation counter of the lane sees one order.
    case.phase(2)
    since = case.pending()

    # Bearer evicted and allocated anew while its flow lives on
    bearer_new = tunnel(0, 1, direction=0)
    bearer_set = 4 * (set_number[0] - 1)
    send(0, bearer_new, 1, 0, 0, 1000, time=stamp(rng, 1))
    send(0, bearer_new, 2, 1, 0, 1000, time=stamp(rng, 1))
    for now in (2, 3):
        send(0, Tunnel(case, 0, 1, bearer_set, direction=0), 1, time=stamp(rng, now))
    assert send(0, bearer_new, 50, time=stamp(rng, 4)).bearer_state == "new"

    # F1 at 1, G1 at 2, F1 with the first gap, G1 with three more and with the fifth, which lost F1's
    # bytes 2000 to 2999
    five_gaps = tunnel(1, 2, direction=1)
    send(1, five_gaps, 1, 0, 0, 1000)
    send(1, five_gaps, 2, 1, 0, 1000)
    assert send(1, five_gaps, 4, 0, 1000, 1000).raised == 1
    for number, gtp in enumerate((6, 8, 10, 12)):
        assert send(1, five_gaps, gtp, 1, 1000 * (number + 1), 1000).raised == 1

    # B and F at counter value c, two gaps with F's segments take both to c + 2, B2 evicts B, and B comes
    # back two allocations after c. With a counter step of 1 it would draw c + 2 again, and F's next hole
    # would be taken for radio loss.
    reallocated = tunnel(1, 2, direction=0, flows=1)
    _, bearer_set, _ = m.bearer_index(reallocated.teid, 0)
    older = Tunnel(case, 1, 2, bearer_set, direction=0)
    send(1, older, 1, time=stamp(rng, 0))
    send(1, reallocated, 10, 0, 0, 1000, time=stamp(rng, 1))
    assert send(1, reallocated, 12, 0, 1000, 1000, time=stamp(rng, 1)).raised == 1
    assert send(1, reallocated, 14, 0, 2000, 1000, time=stamp(rng, 1)).raised == 1
    send(1, older, 2, time=stamp(rng, 3))
    out = send(1, Tunnel(case, 1, 2, bearer_set, direction=0), 1, time=stamp(rng, 4))
    assert (out.bearer_state, out.bearer_way) == ("new", 1)
    out = send(1, reallocated, 40, time=stamp(rng, 5))
    assert (out.bearer_state, out.bearer_way) == ("new", 0)
    quiet(send(1, reallocated, 41, 0, 5000, 1000, time=stamp(rng, 5)), "hole")

    # The lane's allocation counter comes round to the epoch of F, then GTP-U 102 with F's bytes is lost.
    # On link 3, three gaps on G while F is idle come first.
    comes_round = {}
    for link, lane, early_gaps in ((2, 3, 0), (3, 0, 3)):
        made = tunnel(link, lane, direction=0)
        spare = 4 * (set_number[link] - 1) + link
        allocate(link, lane, allocations_to(case.model.lanes[lane], 40), spare)
        send(link, made, 99, 0, 0, 1400)
        send(link, made, 100, 0, 1400, 1400)
        gtp = 100
        for number in range(early_gaps):
            gtp += 2
            assert send(link, made, gtp, 1, 100 * number, 100).raised == 1
        _, _, way, flow_set = flow_entry(made, 0)
        epoch = case.model.lanes[lane].flows[flow_set][way].epoch
        allocate(link, lane, allocations_to(case.model.lanes[lane], epoch), spare)
        comes_round[link] = made, gtp + 2

    # SYN, SYN-ACK, data, FIN and the last ACK, each in order only when SYN and FIN count one. The SYN-ACK
    # starts the flow again.
    handshake = tunnel(0, 1, direction=1, flows=1)
    start = rng.getrandbits(32)
    segments = ((0, 0, m.SYN), (1, 0, m.SYN | m.ACK), (2, 500, m.ACK | m.PSH), (502, 0, m.ACK | m.FIN),
                (503, 0, m.ACK))
    for number, (offset, length, flags) in enumerate(segments):
        out = send(0, handshake, 7 + number, 0, (start + offset) & m.MASK32, length, flags=flags, ack=77)
        quiet(out, ("new", "restart", "in_order", "in_order", "in_order")[number])

    # The first hole under the new bearer only moves F on, the second is radio loss
    quiet(send(0, bearer_new, 51, 0, 2000, 1000, time=stamp(rng, 4)), "hole")
    assert send(0, bearer_new, 52, 0, 4000, 1000, time=stamp(rng, 4)).raised == 2

    # F's next segment shows the hole of the lost packet, and a later hole is core loss
    quiet(send(1, five_gaps, 13, 0, 3000, 1000), "hole")
    assert send(1, five_gaps, 14, 0, 5000, 1000).raised == 3

    for link, (made, gtp) in comes_round.items():
        assert send(link, made, gtp + 1).raised == 1
        quiet(send(link, made, gtp + 2, 0, 4200, 1400), "hole")
        assert send(link, made, gtp + 3, 0, 7000, 1400).raised == 2
    case.sync()
    pairs = [(bearer_new, 0), (bearer_new, 1), (five_gaps, 0), (five_gaps, 1), (comes_round[2][0], 0),
             (comes_round[3][0], 0), (comes_round[3][0], 1), (reallocated, 0)]
    for made, flow in pairs:
        case.epoch_relation(bearer_entry(made), flow_entry(made, flow))
    case.readout_all(touched(case, since=since), limit=32)

    # Hand-worked cases, one link each
    case.phase(3)
    since = case.pending()

    # Segment lost before the tap, then its fill
    t = tunnel(0, 1, direction=1)
    send(0, t, 10, 0, 0, 1000)
    send(0, t, 11, 0, 2000, 1000)
    send(0, t, 12, 0, 1000, 1000)
    send(0, t, 13, 0, 3000, 1000)

    # No GTP-U sequence numbers, then a late start at 5000
    t = tunnel(1, 2, direction=0)
    send(1, t, None, 0, 0, 1000)
    send(1, t, None, 0, 5000, 1000)
    send(1, t, None, 0, 9000, 1000)
    send(1, t, None, 1, 0, 100)
    t = tunnel(1, 2, direction=1)
    send(1, t, None)
    send(1, t, 5000)
    send(1, t, 5001)

    # GTP-U 12 on flow G, 11 and 13 on flow F
    t = tunnel(2, 3)
    send(2, t, 9, 0, 0, 1000)
    send(2, t, 10, 1, 70000, 500)
    send(2, t, 12, 1, 70500, 500)
    send(2, t, 11, 0, 1000, 1000)
    send(2, t, 13, 0, 2000, 1000)
    send(2, t, 14, 0, 4000, 1000)

    # F1 and F2 share a bearer and GTP-U 101 is lost
    t = tunnel(3, 0)
    send(3, t, 99, 0, 0, 1000)
    send(3, t, 100, 1, 0, 1000)
    send(3, t, 102, 1, 1000, 1000)
    send(3, t, 103, 0, 2000, 1000)
    send(3, t, 104, 0, 4000, 1000)
    finish(since)

    case.phase(4)
    since = case.pending()

    # 501 before 500, a duplicate, a pure ACK and a FIN behind, a real retransmit
    t = tunnel(0, 2, direction=1)
    send(0, t, 499, 0, 800, 1000, ack=5)
    send(0, t, 501, 0, 2800, 1000, ack=5)
    send(0, t, 500, 0, 1800, 1000, ack=5)
    send(0, t, 500, 0, 1800, 1000, ack=5)
    send(0, t, 502, 0, 1800, 0, flags=m.ACK, ack=9)
    send(0, t, 503, 0, 1800, 0, flags=m.ACK | m.FIN, ack=9)
    send(0, t, 504, 0, 1800, 1000, ack=9)
    send(0, t, 505, 0, 800, 1000, ack=9)

    # 48 segments of 1460 bytes lost, uplink and downlink
    for direction in (0, 1):
        t = tunnel(1, 3 - direction, direction=direction)
        send(1, t, 1, 0, 0, 1460)
        send(1, t, 2, 0, 49 * 1460, 1460)
        send(1, t, 3, 0, 1460, 1460)

    # Sequence numbers that wrap
    t = tunnel(2, 0)
    send(2, t, 0xFFFE, 0, 0xFFFFFF00, 0x100)
    send(2, t, 0xFFFF, 0, 0, 0x10)
    send(2, t, 0, 0, 0x20, 0x10)
    send(2, t, 1, 0, 0xFFFFFFF0, 0x10)
    send(2, t, 2, 0, 0x10, 0x10)

    # Holes filled in pieces, a new hole over an old one, an overlap
    t = tunnel(3, 1)
    send(3, t, 1, 0, 0, 100)
    send(3, t, 2, 0, 400, 100)
    send(3, t, 3, 0, 200, 100)
    send(3, t, 4, 0, 100, 100)
    send(3, t, 5, 0, 200, 250)
    send(3, t, 6, 0, 800, 100)
    send(3, t, 7, 0, 300, 100)
    send(3, t, 8, 0, 850, 200)
    finish(since)

    case.phase(5)
    since = case.pending()

    # Counters up to saturation
    t = tunnel(0, 3)
    send(0, t, 0, 0, 0, 10)
    for step in range(66):
        send(0, t, 2 * step + 2, 0, 100 * step + 100, 10)
    for step in range(66):
        send(0, t, 132, 1, 0, 0)
        send(0, t, 100, 1, 0, 0)
    for step in range(18):
        send(0, t, 133 + step, 0, 0, 10)
    for step in range(18):
        send(0, t, 151 + step, 1, 0, 0, flags=m.ACK, ack=0)

    # Acknowledgements: high_ack only moves forward, with the ACK flag
    t = tunnel(1, 0)
    send(1, t, 1, 0, 0, 0, flags=m.SYN, ack=0xFFFFFFF0)
    send(1, t, 2, 0, 1, 0, flags=m.ACK | m.SYN, ack=0x10)
    send(1, t, 3, 0, 2, 0, flags=m.ACK, ack=0x8)
    send(1, t, 4, 0, 2, 5, flags=m.PSH | m.SYN, ack=0x20)
    for step in range(3):
        send(1, t, 5 + step, 0, 8, 0, flags=m.ACK, ack=0x10)
    send(1, t, 8, 0, 8, 4, flags=m.ACK | m.PSH, ack=0x10)
    send(1, t, 9, 0, 12, 0, flags=m.ACK | m.FIN, ack=0x10)
    send(1, t, 10, 0, 13, 0, flags=m.ACK | m.RST, ack=0x10)

    # Victims by age, with the 4-bit age wrapping
    sets = 4 * 40 + 2
    made = [Tunnel(case, 2, 1, sets, direction=0) for _ in range(3)]
    for number, time in ((0, 0x00200000), (1, 0x00500000), (2, 0x00600000), (0, 0x01100000),
                         (1, 0x01100000), (2, 0x01F00000), (0, 0x01F00000)):
        case.send(2, packet(made[number], time | rng.getrandbits(20), made[number].take_gtp()))
    same = Tunnel(case, 2, 1, 4 * 41 + 2, direction=0)
    reverse = Tunnel(case, 2, 1, 4 * 41 + 2, direction=1, teid=same.teid)
    for number in range(3):
        case.send(2, packet(same, 0x00A00000, same.take_gtp()))
        case.send(2, packet(reverse, 0x00A00000, reverse.take_gtp()))

    # Fields at their extremes on every lane
    for lane in range(m.LANES):
        t = tunnel(3, lane, direction=lane & 1, tag=0x3FFFFF - lane)
        send(3, t, 0x8000, 0, 0x7FFFFFFF, 0xFFFF, time=0xFFFFFFFF)
        send(3, t, 0x8002, 0, 0x7FFFFFFF, 0xFFFF, flags=0xFF ^ m.SYN, time=0x000003FF)
        send(3, t, 0x8003, 0, 0x7FFFFFFF, 0xFFFF, flags=m.ACK | m.SYN | m.FIN, time=0x12345678)
        send(3, t, 0x8004, 1, 0xFFFFFFFF, 0, flags=m.ACK)
        send(3, t, 0x8005, 1, 0x0000FFFE, 0, flags=m.ACK)
    finish(since)

    # Class enables: a disabled class is not sent, the tables still move
    case.phase(6)
    for enables in (0x0, 0xE, 0x8, 0x6, 0x9, 0x1):
        since = case.pending()
        case.set_class_en(enables)
        for link in range(m.LANES):
            t = tunnel(link, (link + enables) % m.LANES, direction=link & 1)
            send(link, t, 1, 0, 0, 100)
            send(link, t, 3, 0, 0, 100)
            send(link, t, 4, 0, 500, 100)
            send(link, t, 5, 0, 0, 100)
            send(link, t, 6, 1, 0, 100)
            send(link, t, 9, 1, 100, 100)
        finish(since)
        case.apb_read(m.REG_CLASS_EN, enables, 0xF)
    case.set_class_en(0xF)
    check_idle_state(case)

    # Every CLASS_EN value in every lane, with each loss class in both directions
    case.phase(7)
    since = case.pending()
    for enables in (0x4, 0xB, 0x2, 0xD, 0x0, 0xF, 0x1, 0xE, 0x8, 0x7, 0x3, 0xC, 0x5, 0xA, 0x6, 0x9):
        case.set_class_en(enables)
        for link in range(m.LANES):
            for direction in (0, 1):
                t = tunnel(link, (link + enables) % m.LANES, direction=direction)
                send(link, t, 1, 0, 0, 100)
                send(link, t, 3, 0, 100, 100)
                send(link, t, 4, 0, 500, 100)
                send(link, t, 5, 0, 200, 100)
                send(link, t, 6, 0, 200, 100)
                # a gap and a hole in one descriptor
                send(link, t, 8, 0, 900, 100)
                send(link, t, 9, 1, 0, 100)
                send(link, t, 10, 1, 300, 50)
                send(link, t, 10, 1, 350, 50)
                send(link, t, 11, 0, 1000, 100)
        case.sync()
        case.apb_read(m.REG_CLASS_EN, enables, 0xF)
    case.set_class_en(0xF)
    check_idle_state(case)
    case.readout_all(touched(case, since=since), limit=24)

    # Holes whose size has one bit set at each of bits 16 to 30, and sizes around 65,535
    case.phase(8)
    since = case.pending()
    sizes = [1 << bit for bit in range(16, 31)] + [0xFFFE, 0xFFFF, 0x10000, 0x10001, 0x1FFFF, 0x7FFFFFFF]
    for link in range(m.LANES):
        for direction in (0, 1):
            t = tunnel(link, link, direction=direction)
            seq = rng.getrandbits(32)
            send(link, t, 0, 0, seq, 100)
            for number, size in enumerate(sizes):
                seq = (seq + 100 + size) & m.MASK32
                out = send(link, t, number + 1, 0, seq, 100)
                assert out.event.size == min(size, 0xFFFF)
    finish(since)
    check_idle_state(case)

    # Acknowledgements and SYN restarts, each link in its own lane
    case.phase(9)
    since = case.pending()

    def flow_state(made, flow):
        return m.Flow.unpack(case.model.readout(m.readout_command(*flow_entry(made, flow))))

    # F first seen at its SYN without ACK. Its first acknowledgement lies behind 0 in the 2^31 window and
    # is taken all the same, and the last two pure ACKs repeat the highest one.
    t = tunnel(0, 0, direction=0, flows=1)
    exchange = ((0x10000000, 0, m.SYN, 0), (0x10000001, 0, m.ACK, 0x9ABC0000),
                (0x10000001, 500, m.ACK | m.PSH, 0x9ABC0000), (0x100001F5, 500, m.ACK | m.PSH, 0x9ABC03E8),
                (0x100003E9, 0, m.ACK, 0x9ABC03E8), (0x100003E9, 0, m.ACK, 0x9ABC03E8))
    for number, (seq, length, flags, ack) in enumerate(exchange):
        out = send(0, t, 100 + number, 0, seq, length, flags=flags, ack=ack)
        quiet(out, "new" if number == 0 else "in_order")
    entry = flow_state(t, 0)
    assert (entry.high_ack, entry.dupack_count) == (0x9ABC03E8, 2)

    # A RST without ACK right after the SYN is no duplicate acknowledgement
    t = tunnel(0, 0, direction=0, flows=1)
    quiet(send(0, t, 200, 0, 0x20000000, flags=m.SYN), "new")
    quiet(send(0, t, 201, 0, 0x20000001, flags=m.RST), "in_order")
    assert flow_state(t, 0).dupack_count == 0

    # A new connection on the flow id after the old one's FIN. Without the restart the downlink flow would
    # take the new segments for retransmits and the uplink flow its SYN for a hole of 65,535.
    for link, direction, old_start, new_start, count in ((1, 1, 0x80000000, 0x40000000, 6),
                                                         (2, 0, 0x10000000, 0x30000000, 4)):
        t = tunnel(link, link, direction=direction, flows=1)
        gtp = 300
        quiet(send(link, t, gtp, 0, old_start, flags=m.SYN), "new")
        for number in range(4):
            gtp += 1
            quiet(send(link, t, gtp, 0, old_start + 1 + 1000 * number, 1000, ack=0x5000))
        quiet(send(link, t, gtp + 1, 0, old_start + 4001, flags=m.ACK | m.FIN, ack=0x5000))
        assert flow_state(t, 0).next_seq == old_start + 4002
        quiet(send(link, t, gtp + 2, 0, new_start, flags=m.SYN), "restart")
        for number in range(count):
            quiet(send(link, t, gtp + 3 + number, 0, new_start + 1 + 1000 * number, 1000, ack=0x6000))
        entry = flow_state(t, 0)
        assert entry == replace(entry, next_seq=new_start + 1 + 1000 * count, hole_lo=0, hole_count=0,
                                high_ack=0x6000, hole_len=0, retx_count=0, dupack_count=0)

    # A retransmitted SYN and SYN-ACK leave their flows as they were. The SYN-ACK once more behind the
    # bearer starts the flow again as well, with an epoch 128 away from the bearer's. The SYN's
    # acknowledgement field is not read.
    t = tunnel(3, 3, direction=0)
    client, server = 0x70000000, 0x0FFFFFFF
    quiet(send(3, t, 400, 0, client, flags=m.SYN, ack=0x13572468), "new")
    first = flow_state(t, 0)
    quiet(send(3, t, 401, 0, client, flags=m.SYN, ack=0x13572468), "restart")
    entry = flow_state(t, 0)
    assert first.high_ack == 0 and entry == replace(first, age=entry.age)
    quiet(send(3, t, 402, 1, server, flags=m.SYN | m.ACK, ack=client + 1), "new")
    first = flow_state(t, 1)
    quiet(send(3, t, 403, 1, server, flags=m.SYN | m.ACK, ack=client + 1), "restart")
    out = send(3, t, 402, 1, server, flags=m.SYN | m.ACK, ack=client + 1)
    assert (out.bearer_state, out.flow_case, out.raised) == ("behind", "restart", 0)
    entry = flow_state(t, 1)
    assert entry == replace(first, age=entry.age, epoch=(first.epoch + m.LATE_SYN_EPOCH) & m.EPOCH_MASK)
    quiet(send(3, t, 404, 0, client + 1, flags=m.ACK, ack=server + 1))
    quiet(send(3, t, 405, 1, server + 1, 200, ack=client + 1))
    quiet(send(3, t, 406, 0, client + 1, 300, ack=server + 201))
    finish(since)
    check_idle_state(case)

    # Bearers allocated anew under a live flow, from a clk reset so that every allocation counter is at 0
    case.phase(10)
    case.clk_reset(40)
    case.wait_ready()
    reallocations(case, 11)

    # SYNs in late GTP-U packets. Since the clk reset every lane has seen allocations of one link only, so
    # the readouts compare the epochs as well.
    case.phase(14)
    since = case.pending()

    def bearer_state(made):
        return m.Bearer.unpack(case.model.readout(m.readout_command(*bearer_entry(made))))

    def late_syn(made, flow, gtp, seq):
        out = send(made.link, made, gtp, flow, seq, flags=m.SYN)
        assert (out.bearer_state, out.flow_case, out.raised) == ("behind", "restart", 0)
        assert flow_state(made, flow).epoch == (bearer_state(made).epoch + m.LATE_SYN_EPOCH) & m.EPOCH_MASK

    def check_epochs(made, flow, equal):
        case.sync()
        case.exact_readout(*bearer_entry(made))
        case.exact_readout(*flow_entry(made, flow))
        case.epoch_relation(bearer_entry(made), flow_entry(made, flow))
        assert (bearer_state(made).epoch == flow_state(made, flow).epoch) == equal

    # F's new connection on link 2, whose SYN in GTP-U 8 is overtaken by 9 of flow G. Without the late
    # restart F takes its six segments for after-tap retransmits.
    t = tunnel(2, 2, direction=1)
    quiet(send(2, t, 1, 0, 0x80000000, flags=m.SYN), "new")
    for number in range(4):
        quiet(send(2, t, 2 + number, 0, 0x80000001 + 1000 * number, 1000, ack=0x5000))
    quiet(send(2, t, 6, 0, 0x80000FA1, flags=m.ACK | m.FIN, ack=0x5000))
    assert flow_state(t, 0).next_seq == 0x80000FA2
    quiet(send(2, t, 7, 1, 5000, 100), "new")
    out = send(2, t, 9, 1, 5100, 100)
    assert (out.raised, out.event.size) == (m.CLASS_GAP, 1)
    late_syn(t, 0, 8, 0x40000000)
    assert flow_state(t, 0).next_seq == 0x40000001
    check_epochs(t, 0, False)
    quiet(send(2, t, 10, 0, 0x40000001, flags=m.ACK, ack=0x6000))
    for number in range(6):
        quiet(send(2, t, 11 + number, 0, 0x40000001 + 1000 * number, 1000, ack=0x6000))
    entry = flow_state(t, 0)
    assert (entry.next_seq, entry.retx_count, entry.hole_count) == (0x40001771, 0, 0)
    check_epochs(t, 0, True)

    # A late copy of a connection's own SYN moves next_seq back, and the next segment shows a hole that
    # only moves the flow on. On link 3 uplink the SYN of GTP-U 20 comes after 21 and 22, which open the
    # tunnel, in a lane whose counter gives the bearer epoch 170 and so the flow 42. On link 0 downlink the
    # SYN is sent twice. A later true hole is radio or core loss again.
    for link, direction, order in ((3, 0, (21, 22, 20)), (0, 1, (20, 21, 22, 20))):
        t = tunnel(link, link, direction=direction, flows=1)
        if link == 3:
            spare = 4 * (set_number[link] - 1) + link
            allocate(link, link, allocations_to(case.model.lanes[link], 170), spare)
        start = rng.getrandbits(32)
        for position, number in enumerate(order):
            if number == 20 and position > 0:
                late_syn(t, 0, 20, start)
            elif number == 20:
                quiet(send(link, t, 20, 0, start, flags=m.SYN), "new")
            else:
                seq = (start + 1 + 1000 * (number - 21)) & m.MASK32
                assert send(link, t, number, 0, seq, 1000, ack=0x5000).raised == 0
        if link == 3:
            assert (bearer_state(t).epoch, flow_state(t, 0).epoch) == (170, 42)
        assert flow_state(t, 0).next_seq == (start + 1) & m.MASK32
        check_epochs(t, 0, False)
        quiet(send(link, t, 23, 0, (start + 2001) & m.MASK32, 1000, ack=0x5000), "hole")
        for number in range(3):
            quiet(send(link, t, 24 + number, 0, (start + 3001 + 1000 * number) & m.MASK32, 1000, ack=0x5000))
        entry = flow_state(t, 0)
        assert (entry.hole_count, entry.hole_len, entry.retx_count) == (1, 2000, 0)
        check_epochs(t, 0, True)
        out = send(link, t, 27, 0, (start + 7001) & m.MASK32, 1000, ack=0x5000)
        assert (out.raised, out.event.size) == (m.CLASS_CORE if direction else m.CLASS_RADIO, 1000)
    finish(since)
    check_idle_state(case)
    return case


def credits():
    """Events on every second descriptor with random evt_ready, credits read at idle points."""
    case = Case("credits")
    rng = case.rng
    case.start()

    pools = []
    for link in range(m.LANES):
        pool = []
        for lane in range(m.LANES):
            pool += setup_tunnels(case, link, lane, 4, link_sets(link, 4, rng),
                                  [4 * j + link for j in rng.sample(range(32), 4)], 1)
        pools.append(pool)
    clocks = [Clock(rng, 1 << 14) for _ in range(m.LANES)]
    for link in range(m.LANES):
        for tunnel in pools[link]:
            flow = tunnel.flows[0]
            case.send(link, packet(tunnel, clocks[link](), tunnel.take_gtp(), flow, flow.segment(1000)))
    case.evt_mode(READY_HIGH)
    case.sync()

    for number, permille in enumerate((500, 250, 850, 100, 650, 1000)):
        case.phase(number + 1)
        for link in range(m.LANES):
            for step in range(160):
                tunnel = rng.choice(pools[link])
                flow = tunnel.flows[0]
                if step % 2:
                    if rng.random() < 0.5:
                        gtp = tunnel.take_gtp(skip=rng.randint(1, 3))
                        desc = packet(tunnel, clocks[link](), gtp, flow, flow.segment(1000))
                    else:
                        desc = packet(tunnel, clocks[link](), tunnel.take_gtp(), flow, flow.sent[-1])
                else:
                    desc = packet(tunnel, clocks[link](), tunnel.take_gtp(), flow, flow.segment(1000))
                out = case.send(link, desc, 0 if number % 2 == 0 else rng.choice((0, 0, 1, 2)))
                assert (out.event is not None) == bool(step % 2)
        case.evt_mode(READY_RANDOM, permille)
        case.sync()
        check_idle_state(case)

    # Every link past 65,536 descriptors and class 1 past 65,536 events, so that the upper halves of
    # DESC_COUNT and EVT_COUNT0 count
    case.phase(7)
    case.evt_mode(READY_HIGH)
    templates, gap_bearers = counter_templates(case)
    case.sync()
    case.burst(templates, count=1 << 16)
    case.wait_idle()
    check_idle_state(case)
    case.readout_all(gap_bearers)
    return case


def counter_templates(case):
    """Templates for an idle-free stretch with one event per clock, all from link 0.

    At step i link l sends to lane (l + i) mod 4, so the four links never meet in a lane. Link 0 visits a
    bearer in every lane four times per pass, each time a quarter of the GTP-U space ahead, which is a
    gap of 16,383 packets that brings next_seq back after four visits. The other links send old pure
    ACKs, which only touch the age."""
    rng = case.rng
    now = 0x6
    templates = {}
    gap_bearers = []

    gaps = {}
    for lane in range(m.LANES):
        bearer_set = free_sets(case, 0, lane, 0, 1)[0]
        tunnel = Tunnel(case, 0, lane, bearer_set, direction=lane & 1)
        base = rng.getrandbits(16)
        sequence = [(base + 0x4000 * step) & m.MASK16 for step in range(4)]
        case.send(0, packet(tunnel, stamp(rng, now), sequence[3]))
        # gap_count saturates after 63 gaps, and from then on a pass leaves the entry as it was
        for _ in range(16):
            for gtp in sequence:
                assert case.send(0, packet(tunnel, stamp(rng, now), gtp)).event.size == 0x3FFF
        gaps[lane] = (tunnel, sequence)
        gap_bearers.append((lane, 0, 0, bearer_set))
    templates[0] = [packet(gaps[step % 4][0], stamp(rng, now), gaps[step % 4][1][step // 4])
                    for step in range(16)]

    for link in range(1, m.LANES):
        templates[link] = []
        for step in range(4):
            lane = (link + step) % m.LANES
            tunnel = Tunnel(case, link, lane, free_sets(case, link, lane, 0, 1)[0])
            flow = tunnel.add_flow(free_sets(case, link, lane, 1, 1)[0])
            case.send(link, packet(tunnel, stamp(rng, now), tunnel.take_gtp(), flow, flow.segment(800)))
            record = ((flow.next_seq - 10) & m.MASK32, 0, m.ACK)
            templates[link].append(packet(tunnel, stamp(rng, now), None, flow, record,
                                          ack=(flow.ack - 5) & m.MASK32))
    return templates, gap_bearers


def readouts():
    """Readouts of all four lanes with evt_ready held low, and under traffic."""
    case = Case("readout")
    rng = case.rng
    case.start()
    case.evt_mode(READY_HIGH)

    # Entries that stay put
    case.phase(1)
    stable = []
    for link in range(m.LANES):
        for lane in range(m.LANES):
            t = Tunnel(case, link, lane, 4 * (60 + lane) + link)
            flow = t.add_flow(4 * (28 + lane) + link)
            clock = Clock(rng, 1 << 18)
            for _ in range(3):
                case.send(link, packet(t, clock(), t.take_gtp(), flow, flow.segment(700)))
            case.send(link, packet(t, clock(), t.take_gtp(skip=1), flow, flow.segment(700, lose=True)))
            stable.append((lane, 0, 0, 4 * (60 + lane) + link))
            stable.append((lane, 1, 0, 4 * (28 + lane) + link))
    case.sync()
    case.readout_all(stable)

    # Flood with evt_ready low until every credit is gone
    case.phase(2)
    case.evt_mode(READY_LOW)
    flood = []
    for link in range(m.LANES):
        pool = []
        for lane in range(m.LANES):
            pool += setup_tunnels(case, link, lane, 3, link_sets(link, 3, rng, total=56),
                                  [4 * j + link for j in rng.sample(range(28), 3)], 1)
        flood.append(pool)
    watched = flood[2][0]
    lane, bearer_set, _ = m.bearer_index(watched.teid, watched.dir)
    watches = [case.watch(lane, 0, way, bearer_set) for way in range(m.WAYS)]
    clocks = [Clock(rng, 1 << 10) for _ in range(m.LANES)]
    for link in range(m.LANES):
        for step in range(230):
            tunnel = flood[link][step % len(flood[link])]
            flow = tunnel.flows[0]
            desc = packet(tunnel, clocks[link](), tunnel.take_gtp(skip=1 if step >= 12 else 0), flow,
                          flow.segment(100))
            case.send(link, desc)
    case.gate()
    case.wait(2500)
    case.expect_stall()
    rng.shuffle(stable)
    case.readout_all(stable[:8])
    for watch in watches:
        case.readout_watched(watch)
        case.close_watch(watch)
    for entry in stable[8:]:
        case.readout(*entry)
    case.evt_mode(READY_HIGH)
    case.wait_idle()
    check_idle_state(case)
    case.readout_all(touched(case), limit=24)

    # Readouts while traffic and events run
    case.phase(3)
    case.evt_mode(READY_RANDOM, 600)
    watches = []
    for link in range(m.LANES):
        tunnel = flood[link][5]
        lane, bearer_set, _ = m.bearer_index(tunnel.teid, tunnel.dir)
        flow_set = m.flow_index(tunnel.flows[0].flow_id)[0]
        watches.append(case.watch(lane, 0, rng.getrandbits(1), bearer_set))
        watches.append(case.watch(lane, 1, rng.getrandbits(1), flow_set))
    for link in range(m.LANES):
        for step in range(900):
            tunnel = rng.choice(flood[link])
            case.send(link, wild_packet(case, tunnel, clocks[link](), rng), rng.choice((0, 0, 0, 1)))
    case.gate()
    for number, entry in enumerate(stable):
        case.readout(*entry)
        if number % 4 == 3:
            watch = watches[number // 4]
            case.readout_watched(watch)
    for watch in watches:
        case.close_watch(watch)
    case.wait_idle()
    check_idle_state(case)
    case.readout_all(stable)

    # Readouts behind four links that stream into one lane. The crossbar grants links 0 to 3 in turn and
    # the readout right after link 3, so a readout of link k's entries meets its write 4 - k requests ahead
    # (WB, EM, CL and UP for k = 0 to 3). The streams rewrite their entries unchanged, so every readout
    # has one expected value.
    case.phase(4)
    case.evt_mode(READY_HIGH)
    for lane in range(m.LANES):
        now = (0x4, 0x9, 0x0, 0xD)[lane]
        way = lane % 2
        streams = {}
        entries = []
        for link in range(m.LANES):
            bearer_set = free_sets(case, link, lane, 0, 1)[0]
            flow_set = free_sets(case, link, lane, 1, 1)[0]
            for _ in range(way + 1):
                tunnel = Tunnel(case, link, lane, bearer_set)
                flow = tunnel.add_flow(flow_set)
                case.send(link, packet(tunnel, stamp(rng, now), tunnel.take_gtp(), flow, flow.segment(600)))
            record = ((flow.next_seq - 10) & m.MASK32, 0, m.ACK)
            streams[link] = [packet(tunnel, stamp(rng, now), None, flow, record, ack=(flow.ack - 5) & m.MASK32)]
            entries += [(lane, 0, way, bearer_set), (lane, 1, way, flow_set)]
        case.sync()
        case.burst(streams)
        for entry in entries:
            case.readout(*entry)
        case.stop_bursts()
        case.wait_idle()
    check_idle_state(case)
    return case


def apb_resets():
    """presetn alone while a readout is in flight, then an access in the first pclk cycle."""
    case = Case("apb_reset")
    rng = case.rng
    case.start()
    case.evt_mode(READY_HIGH)

    entries = []
    for lane in range(m.LANES):
        link = lane
        t = Tunnel(case, link, lane, 4 * (60 + lane) + link)
        flow = t.add_flow(4 * (28 + lane) + link)
        clock = Clock(rng, 1 << 18)
        for step in range(5):
            case.send(link, packet(t, clock(), t.take_gtp(skip=step % 2), flow,
                                   flow.segment(1000, lose=step == 3)))
        entries.append((lane, 0, 0, 4 * (60 + lane) + link))
        entries.append((lane, 1, 0, 4 * (28 + lane) + link))
    case.sync()

    # Traffic in other sets, so that readouts meet descriptors in the crossbar
    pools = []
    for link in range(m.LANES):
        pool = []
        for lane in range(m.LANES):
            pool += setup_tunnels(case, link, lane, 3, link_sets(link, 3, rng, total=56),
                                  [4 * j + link for j in rng.sample(range(28), 3)], 1)
        pools.append(pool)
    clocks = [Clock(rng, 1 << 16) for _ in range(m.LANES)]
    for link in range(m.LANES):
        for _ in range(2500):
            tunnel = rng.choice(pools[link])
            case.send(link, wild_packet(case, tunnel, clocks[link](), rng), rng.choice((0, 2, 5, 8, 10)))
    case.evt_mode(READY_RANDOM, 800)
    case.gate()

    # presetn from the setup edge of a readout onwards, for 1 to 3 pclk cycles
    trials = [(delay, low) for delay in range(0, 24, 2) for low in (1, 2, 3)]
    rng.shuffle(trials)
    for number, (delay, low) in enumerate(trials):
        case.phase(number + 1)
        aborted = entries[number % len(entries)]
        following = entries[(number + 3) % len(entries)]
        case.pclk_reset(low, delay, ACCESS_IN_FLIGHT | WRITE_IN_FLIGHT, m.REG_RDO_CMD,
                        m.readout_command(*aborted))
        if number % 3 == 0:
            case.apb_read(m.REG_STATUS, 1, 1)
        elif number % 3 == 1:
            case.apb_read(m.REG_ID, m.ID_VALUE)
        case.readout(*following)
        if number % 4 == 0:
            case.readout(*aborted)

    case.phase(50)
    case.pclk_reset(3, 5, 0)
    case.apb_read(m.REG_ID, m.ID_VALUE)
    case.pclk_reset(3, 7, ACCESS_IN_FLIGHT, m.REG_CLASS_EN)
    case.apb_read(m.REG_CLASS_EN, 0xF, 0xF)
    case.readout(*entries[0])

    # presetn pulses shorter than a pclk period: inside one low phase of clk, across one rising clk edge,
    # and across a few
    pulses = [(delay, offset, width) for delay in range(0, 36, 3)
              for offset, width in ((50, 400), (300, 450), (150, 2500))]
    rng.shuffle(pulses)
    for number, (delay, offset, width) in enumerate(pulses):
        case.phase(51 + number)
        aborted = entries[number % len(entries)]
        following = entries[(number + 5) % len(entries)]
        case.short_pclk_reset(offset, width, delay, ACCESS_IN_FLIGHT | WRITE_IN_FLIGHT, m.REG_RDO_CMD,
                              m.readout_command(*aborted))
        if number % 2:
            case.apb_read(m.REG_STATUS, 1, 1)
        case.readout(*following)
    case.wait_idle()
    check_idle_state(case)
    return case


def stalls():
    """evt_ready stalls longer than the staging, with more events arriving at the release."""
    case = Case("stall")
    rng = case.rng
    case.start()
    case.evt_mode(READY_HIGH)

    pools = []
    for link in range(m.LANES):
        pool = []
        for lane in range(m.LANES):
            pool += setup_tunnels(case, link, lane, 2, link_sets(link, 2, rng),
                                  [4 * j + link for j in rng.sample(range(32), 2)], 1)
        pools.append(pool)
    clocks = [Clock(rng, 1 << 12) for _ in range(m.LANES)]
    for link in range(m.LANES):
        for tunnel in pools[link]:
            flow = tunnel.flows[0]
            case.send(link, packet(tunnel, clocks[link](), tunnel.take_gtp(), flow, flow.segment(10)))
    case.sync()

    def events(link, count, lanes=None):
        for step in range(count):
            choices = [t for t in pools[link] if lanes is None or t.lane in lanes]
            tunnel = choices[step % len(choices)]
            flow = tunnel.flows[0]
            desc = packet(tunnel, clocks[link](), tunnel.take_gtp(skip=1), flow, flow.segment(10))
            assert case.send(link, desc).event is not None

    for number, (backlog, arriving, links) in enumerate((
            (1, 4, [0]), (2, 4, [1]), (3, 6, [2]), (4, 6, [3]), (5, 8, [0, 1]), (6, 8, [2]),
            (7, 12, [0, 1, 2, 3]), (12, 20, [1, 3]), (40, 40, [0, 1, 2, 3]), (160, 60, [0, 1, 2, 3]),
            (700, 80, [0, 1, 2, 3]))):
        case.phase(number + 1)
        case.evt_mode(READY_LOW)
        share = backlog // len(links)
        for position, link in enumerate(links):
            events(link, share + (1 if position < backlog % len(links) else 0),
                   lanes=[link] if backlog < 40 else None)
        case.gate()
        case.wait(150 if backlog < 600 else 3000)
        if backlog > 600:
            case.expect_stall()

        # Release, and new events on the same links in the same cycle
        for position, link in enumerate(links):
            events(link, arriving // len(links), lanes=[link] if backlog < 40 else None)
        case.evt_mode(READY_HIGH)
        case.drain_check(min(backlog, 500))
        case.gate()
        case.wait_idle()
        check_idle_state(case)
    return case


def clk_resets():
    """rst_n alone while every link offers, in mid-traffic, the first cycles after it, and traffic on an
    empty table."""
    case = Case("clk_reset")
    rng = case.rng
    case.start()

    # rst_n falls at points spread over the clk cycle, for 2 to 5 cycles, while every link streams into its
    # own lane and an event waits at the evt port. The word on each port at the fall is taken after the
    # initialization, and its entries are read in the next round.
    case.phase(1)
    held = []
    for number in range(20):
        case.evt_mode(READY_HIGH)
        streams = {}
        for link in range(m.LANES):
            now = rng.randrange(16)
            tunnel = Tunnel(case, link, link, free_sets(case, link, link, 0, 1)[0])
            flow = tunnel.add_flow(free_sets(case, link, link, 1, 1)[0])
            case.send(link, packet(tunnel, stamp(rng, now), tunnel.take_gtp(), flow, flow.segment(600)))
            streams[link] = tunnel, flow, now
        case.sync()
        check_idle_state(case)
        case.readout_all(held_entries(case, held))

        case.evt_mode(READY_LOW)
        templates = {}
        for link, (tunnel, flow, now) in streams.items():
            out = case.send(link, packet(tunnel, stamp(rng, now), tunnel.take_gtp(skip=1)))
            assert out.raised == m.CLASS_GAP and flow.ack != 0
            record = ((flow.next_seq - 10) & m.MASK32, 0, m.ACK)
            ack = (flow.ack - 5) & m.MASK32
            templates[link] = [packet(tunnel, stamp(rng, now), None, flow, record, ack=ack)]
        case.gate()
        for link in range(m.LANES):
            case.wait_accept(link, len(case.links[link]))
        case.wait(30)
        case.burst(templates)
        case.wait(20 + 3 * number)
        held = case.clk_reset(2 + number % 4, HOLD_OFFERS, fall_ps=30 + 55 * number)
        assert len(held) == m.LANES
        case.wait_ready()
    case.evt_mode(READY_HIGH)
    case.sync()
    check_idle_state(case)
    case.readout_all(held_entries(case, held))
    case.set_class_en(0x7)

    pools = []
    for link in range(m.LANES):
        pool = []
        for lane in range(m.LANES):
            pool += setup_tunnels(case, link, lane, 4, link_sets(link, 4, rng),
                                  [4 * j + link for j in rng.sample(range(32), 4)], 2)
        pools.append(pool)
    clocks = [Clock(rng, 1 << 18) for _ in range(m.LANES)]

    def traffic(count):
        for link in range(m.LANES):
            for tunnel in pools[link]:
                tunnel.take_gtp(skip=rng.randint(0, 5))
            for _ in range(count):
                tunnel = rng.choice(pools[link])
                case.send(link, wild_packet(case, tunnel, clocks[link](), rng), rng.choice((0, 0, 0, 2)))

    def open_gates_at(position):
        for link in range(m.LANES):
            case.commands.insert(position, OP_GATE | link << 8 | len(case.links[link]) << 16)

    # Reset with a register read under way, the links offering from the first cycle after it
    case.phase(2)
    traffic(900)
    before = touched(case)
    case.evt_mode(READY_RANDOM, 600)
    case.gate()
    case.wait_accept(0, 500)
    reset_at = len(case.commands)
    case.clk_reset(60, ACCESS_IN_FLIGHT | READS_IN_RESET)
    case.phase(3)
    case.wait_ready()
    case.apb_read(m.REG_CLASS_EN, 0xF, 0xF)
    traffic(700)
    open_gates_at(reset_at)
    first = touched(case)

    # Reset with a readout under way, in a lane that traffic keeps busy
    lane, bearer_set, _ = m.bearer_index(pools[2][0].teid, pools[2][0].dir)
    case.wait_accept(2, len(case.links[2]) - 300)
    reset_at = len(case.commands)
    case.clk_reset(30, ACCESS_IN_FLIGHT | RESET_WRITE, m.REG_RDO_CMD,
                   m.readout_command(lane, 0, 0, bearer_set))
    case.phase(4)
    case.wait_ready()
    traffic(400)
    open_gates_at(reset_at)
    case.wait_idle()
    check_idle_state(case)
    after = touched(case)
    case.readout_all(after, limit=24)
    gone = sorted((before | first) - after)
    case.readout_all(rng.sample(gone, min(12, len(gone))))

    # Reset with test_mode taking rst_n straight from the pin, right after a CLASS_EN write and with no
    # access until the lanes are initialized
    case.phase(5)
    case.set_class_en(0x3)
    case.clk_reset(20, TEST_MODE | NO_FIRST_ACCESS)
    case.wait(400)
    case.apb_read(m.REG_CLASS_EN, 0xF, 0xF)
    case.wait_ready()
    traffic(200)
    case.evt_mode(READY_HIGH)
    case.sync()
    check_idle_state(case)
    case.readout_all(rng.sample(sorted(touched(case)), 8))
    return case


def held_entries(case, held):
    """Readout selectors of the bearer and flow entries that the held descriptors allocated."""
    entries = []
    for _, desc in held:
        lane, bearer_set, bearer_tag = m.bearer_index(desc.teid, desc.dir)
        flow_set, flow_tag = m.flow_index(desc.flow_id)
        model_lane = case.model.lanes[lane]
        for way in range(m.WAYS):
            bearer = model_lane.bearers[bearer_set][way]
            flow = model_lane.flows[flow_set][way]
            if bearer.valid and bearer.tag == bearer_tag:
                entries.append((lane, 0, way, bearer_set))
            if flow.valid and flow.tag == flow_tag:
                entries.append((lane, 1, way, flow_set))
    return entries


def pclk_resets():
    """presetn alone as an access completes and in mid-traffic, while traffic and configuration carry on."""
    case = Case("pclk_reset")
    rng = case.rng
    case.start()
    case.set_class_en(0xB)

    stable = []
    for lane in range(m.LANES):
        link = (lane + 1) % m.LANES
        t = Tunnel(case, link, lane, 4 * (62 + lane % 2) + link)
        flow = t.add_flow(4 * (30 + lane % 2) + link)
        clock = Clock(rng, 1 << 18)
        for step in range(4):
            case.send(link, packet(t, clock(), t.take_gtp(skip=step // 3), flow, flow.segment(300)))
        stable.append((lane, 0, 0, 4 * (62 + lane % 2) + link))
        stable.append((lane, 1, 0, 4 * (30 + lane % 2) + link))
    case.sync()

    # presetn falls 0 to 7 clk cycles after pready rose, so inside the pclk cycle that would complete the
    # access, for ID, a clk register and a readout
    case.phase(1)
    for delay in range(8):
        for number, address in enumerate((m.REG_ID, m.REG_CLASS_EN, m.REG_RDO_CMD)):
            flags = ACCESS_IN_FLIGHT | AT_COMPLETION
            if address == m.REG_RDO_CMD:
                case.pclk_reset(2, delay, flags | WRITE_IN_FLIGHT, address,
                                m.readout_command(*stable[(delay + number) % 8]))
            else:
                case.pclk_reset(2, delay, flags, address)
            case.apb_read(m.REG_CLASS_EN, 0xB, 0xF)
        case.readout(*stable[delay])

    pools = []
    for link in range(m.LANES):
        pool = []
        for lane in range(m.LANES):
            pool += setup_tunnels(case, link, lane, 4, link_sets(link, 4, rng, total=60),
                                  [4 * j + link for j in rng.sample(range(28), 4)], 2)
        pools.append(pool)
    clocks = [Clock(rng, 1 << 18) for _ in range(m.LANES)]
    for link in range(m.LANES):
        for _ in range(1400):
            tunnel = rng.choice(pools[link])
            case.send(link, wild_packet(case, tunnel, clocks[link](), rng), rng.choice((0, 0, 0, 1)))

    case.phase(2)
    case.evt_mode(READY_RANDOM, 700)
    case.gate()
    case.wait_accept(1, 100)
    case.pclk_reset(3, 4, ACCESS_IN_FLIGHT, m.REG_CLASS_EN)
    case.apb_read(m.REG_CLASS_EN, 0xB, 0xF)
    case.readout(*stable[0])

    case.phase(3)
    case.wait_accept(2, 500)
    case.pclk_reset(2, 9, ACCESS_IN_FLIGHT | WRITE_IN_FLIGHT, m.REG_RDO_CMD,
                    m.readout_command(*stable[3]))
    case.readout(*stable[6])
    case.readout(*stable[3])

    case.phase(4)
    case.wait_accept(3, 900)
    case.pclk_reset(4, 2, TEST_MODE)
    case.apb_read(m.REG_STATUS, 1, 1)
    case.readout(*stable[5])

    # Pulses of 400 ps inside a low phase of clk and between two rising pclk edges, while the request of an
    # access is up. In test mode neither side sees them, so the access may still end, and the host waits
    # before the next one. A clk side that alone takes the pulse holds the handshake for good.
    case.phase(5)
    for number, delay in enumerate((1, 3, 5, 6, 2, 4)):
        mode = TEST_MODE if number % 3 else 0
        flags = mode | ACCESS_IN_FLIGHT | AFTER_REQUEST | SETTLE
        if number % 2:
            case.short_pclk_reset(50, 400, delay, flags, m.REG_STATUS)
        else:
            case.short_pclk_reset(50, 400, delay, flags | WRITE_IN_FLIGHT, m.REG_RDO_CMD,
                                  m.readout_command(*stable[number]))
        case.apb_read(m.REG_CLASS_EN, 0xB, 0xF)
        case.readout(*stable[number + 1])

    case.wait_idle()
    check_idle_state(case)
    case.apb_read(m.REG_CLASS_EN, 0xB, 0xF)
    case.readout_all(stable)
    return case


class Reallocation:
    """Bearer B and its flow F in the lane of one link. F takes B's epoch after a number of gaps, then B is
    evicted and comes back as the k-th bearer allocation in the lane after its first one."""

    def __init__(self, case, link, direction, gaps, between, bearer_first):
        rng = case.rng
        lane = link
        self.case = case
        self.link = link
        model_lane = case.model.lanes[lane]
        bearer_set, *others = free_sets(case, link, lane, 0, 1 + between)
        flow_set = free_sets(case, link, lane, 1, 1)[0]
        self.bearer = Tunnel(case, link, lane, bearer_set, direction)
        self.flow = self.bearer.add_flow(flow_set)
        older = Tunnel(case, link, lane, bearer_set, direction)
        evicting = Tunnel(case, link, lane, bearer_set, direction)

        def send(tunnel, now, gtp, record=None):
            flow = self.flow if record else None
            return case.send(link, packet(tunnel, stamp(rng, now), gtp, flow, record))

        # B and F allocated together, the older tunnel in the other way of B's set
        if not bearer_first:
            assert send(older, 1, older.take_gtp()).bearer_state == "new"
        out = send(self.bearer, 1, self.bearer.take_gtp(), self.flow.segment(1000))
        assert (out.bearer_state, out.flow_case) == ("new", "new")
        self.first_epoch = epoch = self.bearer_entry().epoch
        if bearer_first:
            assert send(older, 2, older.take_gtp()).bearer_state == "new"

        # Gaps on B, the last of them with F's next segment
        for number in range(gaps):
            record = self.flow.segment(1000) if number == gaps - 1 else None
            out = send(self.bearer, 3, self.bearer.take_gtp(skip=1), record)
            assert (out.bearer_state, out.raised) == ("gap", m.CLASS_GAP)
        assert self.flow_entry().epoch == self.bearer_entry().epoch == (epoch + gaps) & m.EPOCH_MASK

        # The older tunnel is used again, so that B is the victim after the allocations in other sets.
        # B then comes back over the older tunnel.
        send(older, 4, older.take_gtp())
        for other in others:
            assert send(Tunnel(case, link, lane, other, direction), 4, 0).bearer_state == "new"
        out = send(evicting, 5, evicting.take_gtp())
        assert out.bearer_state == "new" and not any(entry.valid and entry.tag == self.tag
                                                     for entry in model_lane.bearers[bearer_set])
        assert send(self.bearer, 6, self.bearer.take_gtp()).bearer_state == "new"

        self.k = (1 if bearer_first else 0) + between + 2
        assert self.bearer_entry().epoch == (epoch + self.k * m.ALLOCATION_STEP) & m.EPOCH_MASK
        self.matched = gaps == self.k * m.ALLOCATION_STEP & m.EPOCH_MASK
        assert (self.bearer_entry().epoch == self.flow_entry().epoch) == self.matched

    @property
    def tag(self):
        return m.bearer_index(self.bearer.teid, self.bearer.dir)[2]

    def bearer_selector(self):
        _, bearer_set, tag = m.bearer_index(self.bearer.teid, self.bearer.dir)
        ways = self.case.model.lanes[self.link].bearers[bearer_set]
        way = next(way for way, entry in enumerate(ways) if entry.valid and entry.tag == tag)
        return self.link, 0, way, bearer_set

    def flow_selector(self):
        flow_set, tag = m.flow_index(self.flow.flow_id)
        ways = self.case.model.lanes[self.link].flows[flow_set]
        way = next(way for way, entry in enumerate(ways) if entry.valid and entry.tag == tag)
        return self.link, 1, way, flow_set

    def bearer_entry(self):
        return m.Bearer.unpack(self.case.model.readout(m.readout_command(*self.bearer_selector())))

    def flow_entry(self):
        return m.Flow.unpack(self.case.model.readout(m.readout_command(*self.flow_selector())))

    def holes(self):
        """F's first hole under the new B is radio or core loss only on a match, the second always is."""
        hole_class = m.CLASS_CORE if self.bearer.dir else m.CLASS_RADIO
        for lost, expected in ((1, hole_class if self.matched else 0), (2, hole_class)):
            for _ in range(lost):
                self.flow.segment(1000, lose=True)
            desc = packet(self.bearer, stamp(self.case.rng, 6), self.bearer.take_gtp(), self.flow,
                          self.flow.segment(1000))
            out = self.case.send(self.link, desc)
            assert (out.bearer_state, out.flow_case, out.raised) == ("in_order", "hole", expected)
            assert out.event is None or out.event.size == 1000 * lost


def reallocations(case, phase):
    """Bearers evicted and allocated anew under a live flow, after as many gaps as bring the epochs together.

    With one link in each lane the allocation counter's values are exact, so F's first hole under the new
    bearer is radio or core loss exactly when gaps = 85k modulo 256. Every lane's counter must be at 0."""
    assert all(lane.allocation_counter == 0 for lane in case.model.lanes), case.name

    def run(plans):
        since = case.pending()
        made = [Reallocation(case, link, *plan) for link, plan in plans.items()]
        case.sync()
        for item in made:
            case.epoch_relation(item.bearer_selector(), item.flow_selector())
        for item in made:
            item.holes()
        case.sync()
        check_idle_state(case)
        case.readout_all(touched(case, since=since))
        return made

    # Links 0 to 3, each in its own lane, as (direction, gaps, allocations in other sets, B first). Lanes 0,
    # 1 and 3 match for k = 2, 4 and 8. Lane 2 falls eight gaps short of 85k for k = 2, because a counter
    # whose sum has bit 3 held at 0 moves 162 there and would report the quiet hole as radio loss.
    case.phase(phase)
    run({0: (0, 170, 0, False), 1: (1, 84, 2, False), 2: (0, 162, 0, False), 3: (1, 168, 6, False)})

    # After a clk reset B is the first allocation in its lane and draws epoch 0, matching for k = 3 and 8
    case.phase(phase + 1)
    case.clk_reset(40)
    case.wait_ready()
    case.phase(phase + 2)
    made = run({0: (0, 255, 0, True), 1: (1, 168, 5, True)})
    assert all(item.first_epoch == 0 for item in made)


BUILDERS = {
    "workload": workload,
    "random_1": lambda: random_traffic(1),
    "random_2": lambda: random_traffic(2),
    "hazard": hazards,
    "directed": directed,
    "credits": credits,
    "readout": readouts,
    "apb_reset": apb_resets,
    "stall": stalls,
    "clk_reset": clk_resets,
    "pclk_reset": pclk_resets,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    args = parser.parse_args()
    os.makedirs(CASES, exist_ok=True)
    for name in args.names or BUILDERS:
        case = BUILDERS[name]()
        path = case.write()
        print(f"{os.path.relpath(path, ROOT)}: {sum(map(len, case.links))} descriptors, "
              f"{case.summary['events']} events, {len(case.commands)} commands")


if __name__ == "__main__":
    main()
