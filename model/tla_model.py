"""Reference model of the tunnel loss analyzer, one descriptor at a time per lane."""

from dataclasses import dataclass, fields, replace

MASK16 = 0xFFFF
EPOCH_MASK = 0xFF
MASK32 = 0xFFFFFFFF
HALF16 = 1 << 15
HALF32 = 1 << 31

LANES = 4
BEARER_SETS = 256
FLOW_SETS = 128
WAYS = 2

FIN = 0x01
SYN = 0x02
RST = 0x04
PSH = 0x08
ACK = 0x10

# A gap steps a bearer's epoch by 1, so the allocation counter steps by an odd value far from 1. It still
# runs through all 256 values, and a few gaps and allocations do not bring an epoch back.
ALLOCATION_STEP = 85
ALLOCATION_INVERSE = 253

LATE_SYN_EPOCH = 128

CLASS_GAP = 1
CLASS_RADIO = 2
CLASS_CORE = 3
CLASS_RETX = 4

# APB map
REG_ID = 0x000
REG_STATUS = 0x004
REG_CLASS_EN = 0x008
REG_CREDITS = 0x00C
REG_RDO_CMD = 0x010
REG_RDO_DATA = 0x014
REG_EVT_COUNT = 0x040
REG_DESC_COUNT = 0x060
ID_VALUE = 0x544C4101
CREDITS_IDLE = sum(16 << (5 * lane) for lane in range(LANES))


def mix(teid):
    k1 = teid ^ (teid >> 16)
    k2 = k1 ^ ((k1 << 8) & MASK32)
    return k2 ^ (k2 >> 4)


def unmix(key):
    k2 = key
    for _ in range(8):
        k2 = key ^ (k2 >> 4)
    k1 = k2
    for _ in range(4):
        k1 = k2 ^ ((k1 << 8) & MASK32)
    return k1 ^ (k1 >> 16)


def bearer_index(teid, direction):
    key = mix(teid)
    return key & 3, (key >> 2) & 0xFF, (direction << 22) | (key >> 10)


def flow_index(flow_id):
    return (flow_id & 0x7F) ^ ((flow_id >> 7) & 0x7F), flow_id >> 7


def flow_id_for(flow_set, tag):
    return (tag << 7) | (flow_set ^ (tag & 0x7F))


def ahead16(a, b):
    return 0 < ((a - b) & MASK16) < HALF16


def ahead32(a, b):
    return 0 < ((a - b) & MASK32) < HALF32


class Packed:
    """Fixed bit layout shared by descriptors, events and table entries."""

    LAYOUT = ()

    def pack(self):
        word = 0
        for name, low, width in self.LAYOUT:
            value = getattr(self, name)
            assert 0 <= value < (1 << width), (name, value)
            word |= value << low
        return word

    @classmethod
    def unpack(cls, word):
        values = {name: (word >> low) & ((1 << width) - 1) for name, low, width in cls.LAYOUT}
        return cls(**values)


@dataclass
class Descriptor(Packed):
    teid: int = 0
    gtp_seq: int = 0
    gtp_s: int = 0
    dir: int = 0
    tcp_valid: int = 0
    flow_id: int = 0
    tcp_seq: int = 0
    tcp_ack: int = 0
    tcp_len: int = 0
    tcp_flags: int = 0
    timestamp: int = 0
    reserved: int = 0

    LAYOUT = (
        ("teid", 0, 32),
        ("gtp_seq", 32, 16),
        ("gtp_s", 48, 1),
        ("dir", 49, 1),
        ("tcp_valid", 50, 1),
        ("flow_id", 51, 20),
        ("tcp_seq", 71, 32),
        ("tcp_ack", 103, 32),
        ("tcp_len", 135, 16),
        ("tcp_flags", 151, 8),
        ("timestamp", 159, 32),
        ("reserved", 191, 1),
    )

    @property
    def now(self):
        return (self.timestamp >> 20) & 0xF

    @property
    def seq_length(self):
        return self.tcp_len + (1 if self.tcp_flags & SYN else 0) + (1 if self.tcp_flags & FIN else 0)


@dataclass
class Event(Packed):
    cls: int = 0
    dir: int = 0
    lane: int = 0
    teid: int = 0
    size: int = 0
    timestamp: int = 0

    LAYOUT = (
        ("cls", 0, 3),
        ("dir", 3, 1),
        ("lane", 4, 2),
        ("teid", 6, 32),
        ("size", 38, 16),
        ("timestamp", 54, 10),
    )


@dataclass
class Bearer(Packed):
    valid: int = 0
    tag: int = 0
    next_seq: int = 0
    seq_valid: int = 0
    epoch: int = 0
    age: int = 0
    gap_count: int = 0
    dup_count: int = 0
    reorder_count: int = 0

    LAYOUT = (
        ("valid", 0, 1),
        ("tag", 1, 23),
        ("next_seq", 24, 16),
        ("seq_valid", 40, 1),
        ("epoch", 41, 8),
        ("age", 49, 4),
        ("gap_count", 53, 4),
        ("dup_count", 57, 3),
        ("reorder_count", 60, 4),
    )


@dataclass
class Flow(Packed):
    valid: int = 0
    tag: int = 0
    next_seq: int = 0
    hole_lo: int = 0
    hole_count: int = 0
    high_ack: int = 0
    hole_len: int = 0
    epoch: int = 0
    age: int = 0
    retx_count: int = 0
    dupack_count: int = 0

    LAYOUT = (
        ("valid", 0, 1),
        ("tag", 1, 13),
        ("next_seq", 14, 32),
        ("hole_lo", 46, 16),
        ("hole_count", 62, 2),
        ("high_ack", 64, 32),
        ("hole_len", 96, 16),
        ("epoch", 112, 8),
        ("age", 120, 4),
        ("retx_count", 124, 2),
        ("dupack_count", 126, 2),
    )


def saturating_increment(entry, name):
    width = next(w for n, _, w in entry.LAYOUT if n == name)
    setattr(entry, name, min(getattr(entry, name) + 1, (1 << width) - 1))


def new_flow(desc, tag, segment_end, epoch):
    """Entry of a new flow, also after a SYN restart. A high_ack of 0 stands for none yet."""
    high_ack = desc.tcp_ack if desc.tcp_flags & ACK else 0
    return Flow(valid=1, tag=tag, next_seq=segment_end, high_ack=high_ack, epoch=epoch, age=desc.now)


def choose_way(ways, tag, now):
    """Return (way, hit) for a lookup that allocates on a miss."""
    for way, entry in enumerate(ways):
        if entry.valid and entry.tag == tag:
            return way, True
    if not ways[0].valid:
        return 0, False
    if not ways[1].valid:
        return 1, False
    idle0 = (now - ways[0].age) & 0xF
    idle1 = (now - ways[1].age) & 0xF
    return (1 if idle1 > idle0 else 0), False


@dataclass
class Outcome:
    """What one descriptor did inside its lane, for tests and the generator."""

    bearer_set: int = 0
    bearer_way: int = 0
    bearer_state: str = ""
    gap: int = 0
    flow_set: int = 0
    flow_way: int = 0
    flow_case: str = ""
    raised: int = 0
    event: Event = None


class Lane:
    def __init__(self, index):
        self.index = index
        self.reset()

    def reset(self):
        self.bearers = [[Bearer() for _ in range(WAYS)] for _ in range(BEARER_SETS)]
        self.flows = [[Flow() for _ in range(WAYS)] for _ in range(FLOW_SETS)]
        self.allocation_counter = 0

    def process(self, desc, class_en=0xF):
        out = Outcome()
        now = desc.now
        _, bearer_set, bearer_tag = bearer_index(desc.teid, desc.dir)

        # Bearer update
        ways = self.bearers[bearer_set]
        way, hit = choose_way(ways, bearer_tag, now)
        if not hit:
            bearer = Bearer(valid=1, tag=bearer_tag, seq_valid=desc.gtp_s, epoch=self.allocation_counter,
                            age=now)
            self.allocation_counter = (self.allocation_counter + ALLOCATION_STEP) & EPOCH_MASK
            if desc.gtp_s:
                bearer.next_seq = (desc.gtp_seq + 1) & MASK16
            state = "new"
        else:
            bearer = replace(ways[way])
            if not desc.gtp_s:
                state = "none"
            elif not bearer.seq_valid:
                state = "start"
                bearer.seq_valid = 1
                bearer.next_seq = (desc.gtp_seq + 1) & MASK16
            else:
                distance = (desc.gtp_seq - bearer.next_seq) & MASK16
                if distance == 0:
                    state = "in_order"
                    bearer.next_seq = (desc.gtp_seq + 1) & MASK16
                elif distance < HALF16:
                    state = "gap"
                    out.gap = distance
                    bearer.next_seq = (desc.gtp_seq + 1) & MASK16
                    bearer.epoch = (bearer.epoch + 1) & EPOCH_MASK
                    saturating_increment(bearer, "gap_count")
                else:
                    state = "behind"
                    if distance == MASK16:
                        saturating_increment(bearer, "dup_count")
                    else:
                        saturating_increment(bearer, "reorder_count")
            bearer.age = now
        ways[way] = bearer
        out.bearer_set, out.bearer_way, out.bearer_state = bearer_set, way, state

        # Flow update
        hole_size = 0
        hole_epoch_match = False
        length = desc.seq_length
        if desc.tcp_valid:
            flow_set, flow_tag = flow_index(desc.flow_id)
            ways = self.flows[flow_set]
            way, hit = choose_way(ways, flow_tag, now)
            segment_end = (desc.tcp_seq + length) & MASK32
            if not hit:
                flow = new_flow(desc, flow_tag, segment_end, bearer.epoch)
                case = "new"
            elif desc.tcp_flags & SYN:
                # A SYN in a late GTP-U packet may be a late copy that moves next_seq back. Its flow takes
                # an epoch 128 away from the bearer's, so the hole at the next forward segment stays quiet.
                epoch = (bearer.epoch + LATE_SYN_EPOCH) & EPOCH_MASK if state == "behind" else bearer.epoch
                flow = new_flow(desc, flow_tag, segment_end, epoch)
                case = "restart"
            elif state == "behind":
                flow = replace(ways[way], age=now)
                case = "skipped"
            else:
                flow = replace(ways[way])
                expected = flow.next_seq
                delta = (desc.tcp_seq - expected) & MASK32
                if delta == 0:
                    case = "in_order"
                    flow.next_seq = segment_end
                    flow.epoch = bearer.epoch
                elif delta < HALF32:
                    case = "hole"
                    hole_size = min(delta, MASK16)
                    hole_epoch_match = flow.epoch == bearer.epoch
                    flow.next_seq = segment_end
                    flow.epoch = bearer.epoch
                    saturating_increment(flow, "hole_count")
                    flow.hole_lo = expected & MASK16
                    flow.hole_len = hole_size
                elif ahead32(segment_end, expected):
                    case = "overlap"
                    flow.next_seq = segment_end
                    flow.epoch = bearer.epoch
                elif desc.tcp_len > 0:
                    offset = (desc.tcp_seq - flow.hole_lo) & MASK16
                    if flow.hole_len > 0 and offset + length <= flow.hole_len:
                        case = "fill"
                        if offset == 0:
                            flow.hole_lo = (flow.hole_lo + length) & MASK16
                            flow.hole_len -= length
                    else:
                        case = "retransmit"
                        saturating_increment(flow, "retx_count")
                else:
                    case = "old"

                # Acknowledgement
                previous_ack = flow.high_ack
                if desc.tcp_flags & ACK:
                    if previous_ack == 0 or ahead32(desc.tcp_ack, previous_ack):
                        flow.high_ack = desc.tcp_ack
                    if (desc.tcp_ack == previous_ack and desc.tcp_len == 0
                            and not desc.tcp_flags & (SYN | FIN)):
                        saturating_increment(flow, "dupack_count")
                flow.age = now
            ways[way] = flow
            out.flow_set, out.flow_way, out.flow_case = flow_set, way, case

        # Event, first that applies
        if state == "gap":
            out.raised, size = CLASS_GAP, out.gap
        elif state == "in_order" and out.flow_case == "hole" and hole_epoch_match:
            out.raised, size = (CLASS_CORE if desc.dir else CLASS_RADIO), hole_size
        elif out.flow_case == "retransmit":
            out.raised, size = CLASS_RETX, min(length, MASK16)
        if out.raised and class_en >> (out.raised - 1) & 1:
            out.event = Event(cls=out.raised, dir=desc.dir, lane=self.index, teid=desc.teid,
                              size=size, timestamp=desc.timestamp & 0x3FF)
        return out

    def entry(self, table, way, index):
        if table == 0:
            return self.bearers[index & 0xFF][way]
        return self.flows[index & 0x7F][way]


def decode_readout(command):
    """Split an RDO_CMD word into (lane, table, way, set)."""
    table = command & 1
    way = (command >> 1) & 1
    index = (command >> 2) & (0xFF if table == 0 else 0x7F)
    lane = (command >> 12) & 3
    return lane, table, way, index


def readout_command(lane, table, way, index):
    return (lane << 12) | (index << 2) | (way << 1) | table


class Analyzer:
    def __init__(self):
        self.lanes = [Lane(index) for index in range(LANES)]
        self.class_en = 0xF

    def reset(self):
        for lane in self.lanes:
            lane.reset()
        self.class_en = 0xF

    def lane_of(self, teid):
        return mix(teid) & 3

    def process(self, desc):
        return self.lanes[self.lane_of(desc.teid)].process(desc, self.class_en)

    def readout(self, command):
        """Entry as stored, 64 bits for a bearer and 128 for a flow."""
        lane, table, way, index = decode_readout(command)
        return self.lanes[lane].entry(table, way, index).pack()

    def readout_words(self, command):
        """RDO_DATA0 to RDO_DATA3 after a readout."""
        value = self.readout(command)
        return [(value >> (32 * word)) & MASK32 for word in range(4)]


def field_mask(entry_type, name):
    low, width = next((low, width) for field, low, width in entry_type.LAYOUT if field == name)
    return ((1 << width) - 1) << low


# The epoch's value depends on crossbar grant order, so only its equality between a flow and its bearer is
# defined. Readout checks leave these bits out.
BEARER_EPOCH = field_mask(Bearer, "epoch")
FLOW_EPOCH = field_mask(Flow, "epoch")


def without_epoch(entry):
    return replace(entry, epoch=0)


def entry_fields(entry):
    return {f.name: getattr(entry, f.name) for f in fields(entry)}
