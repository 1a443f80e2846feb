"""Hand-worked cases for the reference model."""

import copy
import os
import sys
import unittest
from dataclasses import replace

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import gen_cases as g  # noqa: E402
import tla_model as m  # noqa: E402

# teid 0x00010000 mixes to key 0x01111111: lane 1, bearer set 0x44, tag 0x4444
TEID = 0x00010000
LANE = 1
BEARER_SET = 0x44
KEY_TAG = 0x4444

# Flow ids 0x00400 (tag 8, set 8) and 0x00480 (tag 9, set 9)
FLOW_F = 0x00400
FLOW_G = 0x00480

DATA = m.ACK | m.PSH


def desc(seq=None, flow=None, tcp_seq=0, length=0, flags=m.ACK, ack=0, teid=TEID, direction=0,
         time=0):
    return m.Descriptor(
        teid=teid,
        gtp_seq=0 if seq is None else seq,
        gtp_s=0 if seq is None else 1,
        dir=direction,
        tcp_valid=0 if flow is None else 1,
        flow_id=0 if flow is None else flow,
        tcp_seq=tcp_seq,
        tcp_ack=ack,
        tcp_len=length,
        tcp_flags=flags,
        timestamp=time,
    )


class Steering(unittest.TestCase):
    def test_mix_by_hand(self):
        # k1 = 0x00010001, k2 = 0x01010101, key = 0x01111111
        self.assertEqual(m.mix(TEID), 0x01111111)
        self.assertEqual(m.bearer_index(TEID, 0), (LANE, BEARER_SET, KEY_TAG))
        self.assertEqual(m.bearer_index(TEID, 1), (LANE, BEARER_SET, (1 << 22) | KEY_TAG))

    def test_unmix(self):
        for key in (0, 1, 0x01111111, 0xFFFFFFFF, 0x80000000, 0x12345678, 0xDEADBEEF):
            self.assertEqual(m.mix(m.unmix(key)), key)
            self.assertEqual(m.unmix(m.mix(key)), key)

    def test_flow_index(self):
        self.assertEqual(m.flow_index(FLOW_F), (8, 8))
        self.assertEqual(m.flow_index(FLOW_G), (9, 9))
        # flow_id 0x12345: bits 6:0 0x45, bits 13:7 0x46, tag 0x246
        self.assertEqual(m.flow_index(0x12345), (0x03, 0x246))
        self.assertEqual(m.flow_id_for(0x03, 0x246), 0x12345)


class Layouts(unittest.TestCase):
    def test_descriptor_bits(self):
        d = m.Descriptor(teid=0x89ABCDEF, gtp_seq=0x1234, gtp_s=1, dir=1, tcp_valid=1,
                         flow_id=0xABCDE, tcp_seq=0x11223344, tcp_ack=0x55667788, tcp_len=0x9ABC,
                         tcp_flags=0x12, timestamp=0xCAFEF00D)
        word = d.pack()
        self.assertEqual(word & 0xFFFFFFFF, 0x89ABCDEF)
        self.assertEqual((word >> 32) & 0xFFFF, 0x1234)
        self.assertEqual((word >> 48) & 7, 7)
        self.assertEqual((word >> 51) & 0xFFFFF, 0xABCDE)
        self.assertEqual((word >> 71) & 0xFFFFFFFF, 0x11223344)
        self.assertEqual((word >> 103) & 0xFFFFFFFF, 0x55667788)
        self.assertEqual((word >> 135) & 0xFFFF, 0x9ABC)
        self.assertEqual((word >> 151) & 0xFF, 0x12)
        self.assertEqual((word >> 159) & 0xFFFFFFFF, 0xCAFEF00D)
        self.assertEqual(word >> 191, 0)
        self.assertEqual(m.Descriptor.unpack(word), d)
        self.assertEqual(d.now, 0xF)

    def test_event_bits(self):
        e = m.Event(cls=3, dir=1, lane=2, teid=0x01234567, size=0xFFFF, timestamp=0x3FF)
        self.assertEqual(e.pack(), 3 | 1 << 3 | 2 << 4 | 0x01234567 << 6 | 0xFFFF << 38 | 0x3FF << 54)

    def test_entry_bits(self):
        b = m.Bearer(valid=1, tag=0x400001, next_seq=0xBEEF, seq_valid=1, epoch=0xA5, age=9,
                     gap_count=15, dup_count=7, reorder_count=1)
        self.assertEqual(b.pack(), 0x1FF34BBEEF800003)
        self.assertEqual(m.Bearer.unpack(b.pack()), b)
        f = m.Flow(valid=1, tag=0x1FFF, next_seq=0xFFFFFFFF, hole_lo=0x8001, hole_count=2,
                   high_ack=0x01020304, hole_len=0xFFFF, epoch=0x5A, age=0xA, retx_count=1,
                   dupack_count=3)
        word = f.pack()
        self.assertEqual(word & 0x3FFF, 0x3FFF)
        self.assertEqual((word >> 14) & 0xFFFFFFFF, 0xFFFFFFFF)
        self.assertEqual((word >> 46) & 0xFFFF, 0x8001)
        self.assertEqual((word >> 62) & 3, 2)
        self.assertEqual(word >> 64, 0xDA5AFFFF01020304)
        self.assertEqual(m.Flow.unpack(word), f)

    def test_epoch_masks(self):
        self.assertEqual(m.BEARER_EPOCH, 0xFF << 41)
        self.assertEqual(m.FLOW_EPOCH, 0xFF << 112)


class BearerStates(unittest.TestCase):
    def setUp(self):
        self.lane = m.Lane(LANE)

    def bearer(self):
        return self.lane.bearers[BEARER_SET][0]

    def test_new_with_sequence(self):
        out = self.lane.process(desc(seq=100, time=0x00300000))
        self.assertEqual(out.bearer_state, "new")
        self.assertIsNone(out.event)
        self.assertEqual(self.bearer(), m.Bearer(valid=1, tag=KEY_TAG, next_seq=101, seq_valid=1, age=3))

    def test_states_in_turn(self):
        self.lane.process(desc())
        self.assertEqual(self.bearer(), m.Bearer(valid=1, tag=KEY_TAG))
        self.assertEqual(self.lane.process(desc()).bearer_state, "none")
        self.assertEqual(self.lane.process(desc(seq=5000)).bearer_state, "start")
        self.assertEqual(self.bearer().next_seq, 5001)
        self.assertEqual(self.lane.process(desc(seq=5001)).bearer_state, "in_order")

        # 5002 to 5004 lost
        out = self.lane.process(desc(seq=5005, time=0x123))
        self.assertEqual(out.bearer_state, "gap")
        self.assertEqual(out.event, m.Event(cls=1, dir=0, lane=LANE, teid=TEID, size=3, timestamp=0x123))
        self.assertEqual((self.bearer().epoch, self.bearer().gap_count, self.bearer().next_seq), (1, 1, 5006))

        # one behind is a duplicate, further behind a reorder
        self.assertEqual(self.lane.process(desc(seq=5005)).bearer_state, "behind")
        self.assertEqual(self.lane.process(desc(seq=5003)).bearer_state, "behind")
        self.assertEqual((self.bearer().dup_count, self.bearer().reorder_count), (1, 1))
        self.assertEqual(self.bearer().next_seq, 5006)

    def test_sequence_wraps(self):
        self.lane.process(desc(seq=0xFFFE))
        self.assertEqual(self.lane.process(desc(seq=0xFFFF)).bearer_state, "in_order")
        self.assertEqual(self.bearer().next_seq, 0)
        self.assertEqual(self.lane.process(desc(seq=0)).bearer_state, "in_order")

    def test_largest_gap_and_first_behind(self):
        self.lane.process(desc(seq=0))
        out = self.lane.process(desc(seq=32768))
        self.assertEqual((out.bearer_state, out.event.size), ("gap", 32767))
        self.assertEqual(self.lane.process(desc(seq=1)).bearer_state, "behind")

    def test_counters_saturate(self):
        self.lane.process(desc(seq=0))
        for step in range(14):
            self.lane.process(desc(seq=2 * step + 2))
        self.assertEqual(self.bearer().gap_count, 14)
        for step in range(14, 300):
            self.lane.process(desc(seq=2 * step + 2))
        self.assertEqual(self.bearer().gap_count, 15)
        self.assertEqual(self.bearer().epoch, 300 & 0xFF)
        for _ in range(6):
            self.lane.process(desc(seq=600))
            self.lane.process(desc(seq=500))
        self.assertEqual((self.bearer().dup_count, self.bearer().reorder_count), (6, 6))
        for _ in range(20):
            self.lane.process(desc(seq=600))
            self.lane.process(desc(seq=500))
        self.assertEqual((self.bearer().dup_count, self.bearer().reorder_count), (7, 15))


class FlowCases(unittest.TestCase):
    def setUp(self):
        self.lane = m.Lane(LANE)

    def flow(self, flow_set=8, way=0):
        return self.lane.flows[flow_set][way]

    def test_lost_before_tap_then_fill(self):
        # Downlink flow expects 1000, 1000-1999 lost before the tap
        self.lane.process(desc(seq=10, flow=FLOW_F, tcp_seq=0, length=1000, direction=1))
        out = self.lane.process(desc(seq=11, flow=FLOW_F, tcp_seq=2000, length=1000, direction=1,
                                     time=0x2AB))
        self.assertEqual(out.event, m.Event(cls=3, dir=1, lane=LANE, teid=TEID, size=1000,
                                            timestamp=0x2AB))
        self.assertEqual((self.flow().hole_lo, self.flow().hole_len, self.flow().next_seq),
                         (1000, 1000, 3000))
        out = self.lane.process(desc(seq=12, flow=FLOW_F, tcp_seq=1000, length=1000, direction=1))
        self.assertEqual(out.flow_case, "fill")
        self.assertIsNone(out.event)
        self.assertEqual(self.flow(), m.Flow(valid=1, tag=8, next_seq=3000, hole_lo=2000, hole_len=0,
                                             high_ack=0, hole_count=1))

    def test_no_sequence_numbers(self):
        # gtp_s is never set: no gap, and holes are not radio or core loss
        self.lane.process(desc(flow=FLOW_F, tcp_seq=0, length=1000))
        out = self.lane.process(desc(flow=FLOW_F, tcp_seq=5000, length=1000))
        self.assertEqual((out.bearer_state, out.flow_case, out.raised), ("none", "hole", 0))
        out = self.lane.process(desc(flow=FLOW_F, tcp_seq=9000, length=1000, direction=0))
        self.assertEqual(out.raised, 0)

    def test_sequence_starts_late(self):
        self.lane.process(desc())
        out = self.lane.process(desc(seq=5000))
        self.assertEqual((out.bearer_state, out.raised), ("start", 0))
        self.assertEqual(self.lane.bearers[BEARER_SET][0].next_seq, 5001)

    def test_behind_packet_leaves_flow(self):
        # Bearer expects 11 at epoch 0, flow F expects 1000
        self.lane.process(desc(seq=9, flow=FLOW_F, tcp_seq=0, length=1000))
        self.lane.process(desc(seq=10, flow=FLOW_G, tcp_seq=70000, length=500))
        self.assertEqual((self.lane.bearers[BEARER_SET][0].next_seq, self.flow().next_seq), (11, 1000))

        out = self.lane.process(desc(seq=12, flow=FLOW_G, tcp_seq=70500, length=500))
        self.assertEqual((out.bearer_state, out.raised, out.event.size), ("gap", 1, 1))
        out = self.lane.process(desc(seq=11, flow=FLOW_F, tcp_seq=1000, length=1000, time=0x00500000))
        self.assertEqual((out.bearer_state, out.flow_case, out.raised), ("behind", "skipped", 0))
        self.assertEqual(self.flow(), m.Flow(valid=1, tag=8, next_seq=1000, epoch=0, age=5))

        out = self.lane.process(desc(seq=13, flow=FLOW_F, tcp_seq=2000, length=1000))
        self.assertEqual((out.bearer_state, out.flow_case, out.raised), ("in_order", "hole", 0))
        self.assertEqual((self.flow().epoch, self.flow().next_seq, self.flow().hole_len), (1, 3000, 1000))

    def test_r2_gap_reported_once(self):
        # F1 and F2 share a bearer, GTP-U 101 (F1) is lost
        self.lane.process(desc(seq=99, flow=FLOW_F, tcp_seq=0, length=1000))
        self.lane.process(desc(seq=100, flow=FLOW_G, tcp_seq=0, length=1000))
        out = self.lane.process(desc(seq=102, flow=FLOW_G, tcp_seq=1000, length=1000))
        self.assertEqual((out.raised, out.event.size), (1, 1))
        out = self.lane.process(desc(seq=103, flow=FLOW_F, tcp_seq=2000, length=1000))
        self.assertEqual((out.bearer_state, out.flow_case, out.raised), ("in_order", "hole", 0))
        # the next hole on F is radio loss again
        out = self.lane.process(desc(seq=104, flow=FLOW_F, tcp_seq=4000, length=1000))
        self.assertEqual((out.raised, out.event.size), (2, 1000))

    def test_r3_reordered_packet(self):
        self.lane.process(desc(seq=499, flow=FLOW_F, tcp_seq=800, length=1000))
        out = self.lane.process(desc(seq=501, flow=FLOW_F, tcp_seq=2800, length=1000))
        self.assertEqual((out.raised, out.flow_case), (1, "hole"))
        self.assertEqual(self.flow().next_seq, 3800)
        out = self.lane.process(desc(seq=500, flow=FLOW_F, tcp_seq=1800, length=1000))
        self.assertEqual((out.bearer_state, out.flow_case, out.raised), ("behind", "skipped", 0))
        self.assertEqual((self.flow().next_seq, self.flow().retx_count), (3800, 0))
        self.assertEqual(self.lane.bearers[BEARER_SET][0].reorder_count, 1)

    def test_r3_duplicate_packet(self):
        self.lane.process(desc(seq=7, flow=FLOW_F, tcp_seq=0, length=100))
        out = self.lane.process(desc(seq=7, flow=FLOW_F, tcp_seq=0, length=100))
        self.assertEqual((out.bearer_state, out.raised), ("behind", 0))
        self.assertEqual(self.lane.bearers[BEARER_SET][0].dup_count, 1)

    def test_r3_pure_ack_and_fin_behind(self):
        self.lane.process(desc(seq=1, flow=FLOW_F, tcp_seq=5000, length=0, ack=10))
        self.lane.process(desc(seq=2, flow=FLOW_F, tcp_seq=5000, length=1000, ack=10))
        out = self.lane.process(desc(seq=3, flow=FLOW_F, tcp_seq=5000, length=0, ack=20))
        self.assertEqual((out.flow_case, out.raised), ("old", 0))
        out = self.lane.process(desc(seq=4, flow=FLOW_F, tcp_seq=5000, length=0, flags=m.ACK | m.FIN, ack=20))
        self.assertEqual((out.flow_case, out.raised), ("old", 0))
        out = self.lane.process(desc(seq=5, flow=FLOW_F, tcp_seq=5000, length=1000, ack=20, time=0x7))
        self.assertEqual(out.event, m.Event(cls=4, lane=LANE, teid=TEID, size=1000, timestamp=7))
        self.assertEqual(self.flow().retx_count, 1)

    def test_fin_segment_length(self):
        self.lane.process(desc(seq=1, flow=FLOW_F, tcp_seq=100, length=0, flags=m.SYN))
        self.assertEqual(self.flow().next_seq, 101)
        self.lane.process(desc(seq=2, flow=FLOW_F, tcp_seq=101, length=10, flags=m.ACK | m.FIN))
        self.assertEqual(self.flow().next_seq, 112)
        out = self.lane.process(desc(seq=3, flow=FLOW_F, tcp_seq=101, length=10, flags=m.ACK | m.FIN))
        self.assertEqual((out.raised, out.event.size), (4, 11))

    def test_r12_hole_saturates(self):
        # 48 lost segments of 1460 bytes, 70,080 bytes
        self.lane.process(desc(seq=1, flow=FLOW_F, tcp_seq=0, length=1460))
        out = self.lane.process(desc(seq=2, flow=FLOW_F, tcp_seq=49 * 1460, length=1460))
        self.assertEqual((out.raised, out.event.size), (2, 65535))
        self.assertEqual((self.flow().hole_len, self.flow().hole_lo), (65535, 1460))

    def test_fill_inside_hole(self):
        self.lane.process(desc(seq=1, flow=FLOW_F, tcp_seq=0, length=100))
        self.lane.process(desc(seq=2, flow=FLOW_F, tcp_seq=400, length=100))
        self.assertEqual((self.flow().hole_lo, self.flow().hole_len), (100, 300))
        # a segment in the middle of the hole moves nothing
        out = self.lane.process(desc(seq=3, flow=FLOW_F, tcp_seq=200, length=100))
        self.assertEqual((out.flow_case, self.flow().hole_lo, self.flow().hole_len), ("fill", 100, 300))
        out = self.lane.process(desc(seq=4, flow=FLOW_F, tcp_seq=100, length=100))
        self.assertEqual((out.flow_case, self.flow().hole_lo, self.flow().hole_len), ("fill", 200, 200))
        # longer than what is left of the hole
        out = self.lane.process(desc(seq=5, flow=FLOW_F, tcp_seq=200, length=250))
        self.assertEqual((out.flow_case, out.raised), ("retransmit", 4))

    def test_new_hole_replaces_old(self):
        self.lane.process(desc(seq=1, flow=FLOW_F, tcp_seq=0, length=100))
        self.lane.process(desc(seq=2, flow=FLOW_F, tcp_seq=200, length=100))
        self.lane.process(desc(seq=3, flow=FLOW_F, tcp_seq=400, length=100))
        self.assertEqual((self.flow().hole_lo, self.flow().hole_len, self.flow().hole_count), (300, 100, 2))
        out = self.lane.process(desc(seq=4, flow=FLOW_F, tcp_seq=100, length=100))
        self.assertEqual(out.raised, 4)

    def test_overlap(self):
        self.lane.process(desc(seq=1, flow=FLOW_F, tcp_seq=0, length=1000))
        out = self.lane.process(desc(seq=2, flow=FLOW_F, tcp_seq=500, length=1000))
        self.assertEqual((out.flow_case, out.raised, self.flow().next_seq), ("overlap", 0, 1500))

    def test_sequence_wraps(self):
        self.lane.process(desc(seq=1, flow=FLOW_F, tcp_seq=0xFFFFFF00, length=0x100))
        self.assertEqual(self.flow().next_seq, 0)
        out = self.lane.process(desc(seq=2, flow=FLOW_F, tcp_seq=0x10, length=0x10))
        self.assertEqual((out.flow_case, out.event.size, self.flow().hole_lo), ("hole", 0x10, 0))
        out = self.lane.process(desc(seq=3, flow=FLOW_F, tcp_seq=0xFFFFFFF0, length=0x10))
        self.assertEqual((out.flow_case, out.raised), ("retransmit", 4))

    def test_acknowledgements(self):
        self.lane.process(desc(seq=1, flow=FLOW_F, tcp_seq=0, ack=0xFFFFFFF0, flags=m.SYN | m.ACK))
        self.assertEqual(self.flow().high_ack, 0xFFFFFFF0)
        self.lane.process(desc(seq=2, flow=FLOW_F, tcp_seq=1, ack=0x10))
        self.assertEqual(self.flow().high_ack, 0x10)
        # behind, and ahead without the ACK flag, leave high_ack
        self.lane.process(desc(seq=3, flow=FLOW_F, tcp_seq=1, ack=0x8))
        self.lane.process(desc(seq=4, flow=FLOW_F, tcp_seq=1, ack=0x20, flags=m.PSH, length=5))
        self.assertEqual((self.flow().high_ack, self.flow().dupack_count), (0x10, 0))
        for step in range(2):
            self.lane.process(desc(seq=5 + step, flow=FLOW_F, tcp_seq=6, ack=0x10))
        self.assertEqual(self.flow().dupack_count, 2)
        # data or FIN with the same ack is not a duplicate acknowledgement
        self.lane.process(desc(seq=7, flow=FLOW_F, tcp_seq=6, ack=0x10, length=4, flags=DATA))
        self.lane.process(desc(seq=8, flow=FLOW_F, tcp_seq=10, ack=0x10, flags=m.ACK | m.FIN))
        self.assertEqual(self.flow().dupack_count, 2)
        for step in range(20):
            self.lane.process(desc(seq=9 + step, flow=FLOW_F, tcp_seq=11, ack=0x10))
        self.assertEqual(self.flow().dupack_count, 3)

    def test_flow_counters_saturate(self):
        self.lane.process(desc(seq=0, flow=FLOW_F, tcp_seq=0, length=10))
        for step in range(2):
            self.lane.process(desc(seq=1 + step, flow=FLOW_F, tcp_seq=100 * step + 100, length=10))
        self.assertEqual(self.flow().hole_count, 2)
        for step in range(2, 20):
            self.lane.process(desc(seq=1 + step, flow=FLOW_F, tcp_seq=100 * step + 100, length=10))
        self.assertEqual(self.flow().hole_count, 3)
        for step in range(2):
            self.lane.process(desc(seq=21 + step, flow=FLOW_F, tcp_seq=0, length=10))
        self.assertEqual(self.flow().retx_count, 2)
        for step in range(2, 20):
            self.lane.process(desc(seq=21 + step, flow=FLOW_F, tcp_seq=0, length=10))
        self.assertEqual(self.flow().retx_count, 3)

    def test_no_tcp(self):
        out = self.lane.process(desc(seq=3))
        self.assertEqual(out.flow_case, "")
        self.assertFalse(any(entry.valid for ways in self.lane.flows for entry in ways))

    def test_tcp_fields_ignored_without_tcp_valid(self):
        self.lane.process(desc(seq=1, flow=FLOW_F, tcp_seq=0, length=100))
        before = self.flow()
        # F's flow_id with a sequence number that would open a hole, then one that would be a retransmit
        for seq, tcp_seq in ((2, 5000), (3, 0)):
            noise = desc(seq=seq, flow=FLOW_F, tcp_seq=tcp_seq, length=100, ack=0x1234, flags=0xFF)
            noise.tcp_valid = 0
            out = self.lane.process(noise)
            self.assertEqual((out.flow_case, out.raised), ("", 0))
        self.assertEqual(self.flow(), before)
        out = self.lane.process(desc(seq=4, flow=FLOW_F, tcp_seq=100, length=100))
        self.assertEqual((out.flow_case, out.raised), ("in_order", 0))

    def test_hole_size_bits(self):
        # one bit set at each of bits 16 to 30, and the sizes around 65,535
        sizes = [1 << bit for bit in range(16, 31)] + [0xFFFE, 0xFFFF, 0x10000, 0x10001, 0x7FFFFFFF]
        seq = 0
        self.lane.process(desc(seq=0, flow=FLOW_F, tcp_seq=seq, length=10))
        for number, size in enumerate(sizes):
            seq = (seq + 10 + size) & m.MASK32
            out = self.lane.process(desc(seq=number + 1, flow=FLOW_F, tcp_seq=seq, length=10))
            self.assertEqual((out.raised, out.event.size), (2, min(size, 0xFFFF)), size)
            self.assertEqual(self.flow().hole_len, min(size, 0xFFFF))


class AckField(unittest.TestCase):
    def setUp(self):
        self.lane = m.Lane(LANE)

    def flow(self):
        return self.lane.flows[8][0]

    def test_new_flow_reads_ack_only_with_flag(self):
        self.lane.process(desc(seq=1, flow=FLOW_F, tcp_seq=0, ack=0x13572468, flags=m.SYN))
        self.assertEqual(self.flow().high_ack, 0)
        self.lane.process(desc(seq=2, flow=FLOW_G, tcp_seq=0, ack=0x13572468, flags=m.SYN | m.ACK))
        self.assertEqual(self.lane.flows[9][0].high_ack, 0x13572468)

    def test_first_ack_taken_from_zero(self):
        # 0x9abc0000 is behind 0 in the 2^31 window and still replaces the 0 of no acknowledgement
        steps = ((0x10000000, 0, m.SYN, 0, 0, 0),
                 (0x10000001, 0, m.ACK, 0x9ABC0000, 0x9ABC0000, 0),
                 (0x10000001, 500, m.ACK | m.PSH, 0x9ABC0000, 0x9ABC0000, 0),
                 (0x100001F5, 500, m.ACK | m.PSH, 0x9ABC03E8, 0x9ABC03E8, 0),
                 (0x100003E9, 0, m.ACK, 0x9ABC03E8, 0x9ABC03E8, 1),
                 (0x100003E9, 0, m.ACK, 0x9ABC03E8, 0x9ABC03E8, 2))
        for number, (tcp_seq, length, flags, ack, high_ack, dupacks) in enumerate(steps):
            out = self.lane.process(desc(seq=number, flow=FLOW_F, tcp_seq=tcp_seq, length=length, flags=flags,
                                         ack=ack))
            self.assertEqual(out.raised, 0)
            self.assertEqual((self.flow().high_ack, self.flow().dupack_count), (high_ack, dupacks), number)
        self.assertEqual(self.flow().next_seq, 0x100003E9)

    def test_rst_without_ack_is_no_duplicate(self):
        self.lane.process(desc(seq=1, flow=FLOW_F, tcp_seq=0x5000, ack=0, flags=m.SYN))
        out = self.lane.process(desc(seq=2, flow=FLOW_F, tcp_seq=0x5001, ack=0, flags=m.RST))
        self.assertEqual((out.flow_case, self.flow().dupack_count, self.flow().high_ack), ("in_order", 0, 0))

    def test_duplicate_needs_ack_flag(self):
        self.lane.process(desc(seq=1, flow=FLOW_F, tcp_seq=0, length=100, ack=0x40))
        for seq, flags in ((2, 0), (3, m.PSH), (4, m.ACK)):
            self.lane.process(desc(seq=seq, flow=FLOW_F, tcp_seq=100, ack=0x40, flags=flags))
        self.assertEqual(self.flow().dupack_count, 1)

    def test_ack_without_flag_leaves_zero(self):
        self.lane.process(desc(seq=1, flow=FLOW_F, tcp_seq=0, flags=m.SYN))
        self.lane.process(desc(seq=2, flow=FLOW_F, tcp_seq=1, length=10, ack=0x77, flags=m.PSH))
        self.assertEqual(self.flow().high_ack, 0)
        self.lane.process(desc(seq=3, flow=FLOW_F, tcp_seq=11, length=10, ack=0x77, flags=m.PSH | m.ACK))
        self.assertEqual(self.flow().high_ack, 0x77)


class SynRestart(unittest.TestCase):
    def setUp(self):
        self.lane = m.Lane(LANE)

    def flow(self):
        return self.lane.flows[8][0]

    def segments(self, gtp, start, count, direction, ack):
        """count segments of 1,000 bytes from start, on contiguous GTP-U numbers from gtp"""
        for number in range(count):
            out = self.lane.process(desc(seq=gtp + number, flow=FLOW_F, tcp_seq=start + 1000 * number,
                                         length=1000, ack=ack, flags=DATA, direction=direction))
            self.assertEqual((out.flow_case, out.raised), ("in_order", 0))
        return gtp + count

    def connection(self, start, direction):
        """SYN at start, four segments of 1,000 bytes and a FIN, on GTP-U numbers from 1"""
        self.lane.process(desc(seq=1, flow=FLOW_F, tcp_seq=start, flags=m.SYN, direction=direction))
        gtp = self.segments(2, start + 1, 4, direction, 0x5000)
        self.lane.process(desc(seq=gtp, flow=FLOW_F, tcp_seq=start + 4001, ack=0x5000, flags=m.ACK | m.FIN,
                               direction=direction))
        self.assertEqual(self.flow().next_seq, (start + 4002) & m.MASK32)
        return gtp + 1

    def test_new_connection_downlink(self):
        gtp = self.connection(0x80000000, 1)
        out = self.lane.process(desc(seq=gtp, flow=FLOW_F, tcp_seq=0x40000000, flags=m.SYN, direction=1,
                                     time=0x00300000))
        self.assertEqual((out.flow_case, out.raised), ("restart", 0))
        epoch = self.lane.bearers[BEARER_SET][0].epoch
        self.assertEqual(self.flow(), m.Flow(valid=1, tag=8, next_seq=0x40000001, epoch=epoch, age=3))
        self.segments(gtp + 1, 0x40000001, 6, 1, 0x6000)
        entry = self.flow()
        self.assertEqual((entry.next_seq, entry.high_ack, entry.retx_count), (0x40001771, 0x6000, 0))

    def test_new_connection_uplink(self):
        gtp = self.connection(0x10000000, 0)
        out = self.lane.process(desc(seq=gtp, flow=FLOW_F, tcp_seq=0x30000000, flags=m.SYN))
        self.assertEqual((out.flow_case, out.raised), ("restart", 0))
        self.segments(gtp + 1, 0x30000001, 4, 0, 0x6000)
        self.assertEqual((self.flow().hole_count, self.flow().hole_len), (0, 0))

    def test_restart_clears_counters(self):
        self.lane.process(desc(seq=1, flow=FLOW_F, tcp_seq=0, length=100, ack=0x10))
        self.lane.process(desc(seq=2, flow=FLOW_F, tcp_seq=300, length=100, ack=0x10))
        self.lane.process(desc(seq=3, flow=FLOW_F, tcp_seq=0, length=100, ack=0x10))
        self.lane.process(desc(seq=4, flow=FLOW_F, tcp_seq=400, ack=0x10))
        before = self.flow()
        counts = (before.hole_count, before.hole_len, before.retx_count, before.dupack_count)
        self.assertEqual(counts, (1, 200, 1, 1))
        out = self.lane.process(desc(seq=5, flow=FLOW_F, tcp_seq=0x1234, ack=0x99, flags=m.SYN | m.ACK))
        self.assertEqual((out.flow_case, out.raised), ("restart", 0))
        self.assertEqual(self.flow(), m.Flow(valid=1, tag=8, next_seq=0x1235, high_ack=0x99))

    def test_retransmitted_syn_and_syn_ack(self):
        # The SYN carries junk in its acknowledgement field, which is not read without ACK
        sent = ((FLOW_F, 8, m.SYN, 0x13572468, 0), (FLOW_G, 9, m.SYN | m.ACK, 0x70000001, 0x70000001))
        for number, (flow, flow_set, flags, ack, high_ack) in enumerate(sent):
            self.lane.process(desc(seq=2 * number, flow=flow, tcp_seq=0x0FFFFFFF, flags=flags, ack=ack))
            entry = self.lane.flows[flow_set][0]
            out = self.lane.process(desc(seq=2 * number + 1, flow=flow, tcp_seq=0x0FFFFFFF, flags=flags,
                                         ack=ack))
            self.assertEqual((out.flow_case, out.raised), ("restart", 0))
            self.assertEqual(self.lane.flows[flow_set][0], entry)
            self.assertEqual((entry.next_seq, entry.high_ack), (0x10000000, high_ack))

    def test_syn_behind_restarts(self):
        self.lane.process(desc(seq=10, flow=FLOW_F, tcp_seq=0, flags=m.SYN))
        self.lane.process(desc(seq=11, flow=FLOW_F, tcp_seq=1, length=1000, ack=0x10))
        out = self.lane.process(desc(seq=10, flow=FLOW_F, tcp_seq=0, flags=m.SYN, time=0x00900000))
        self.assertEqual((out.bearer_state, out.flow_case, out.raised), ("behind", "restart", 0))
        self.assertEqual(self.flow(), m.Flow(valid=1, tag=8, next_seq=1, epoch=128, age=9))

    def test_syn_takes_bearer_epoch(self):
        self.lane.process(desc(seq=1, flow=FLOW_F, tcp_seq=0, length=100))
        self.lane.process(desc(seq=3))
        self.assertNotEqual(self.flow().epoch, self.lane.bearers[BEARER_SET][0].epoch)
        out = self.lane.process(desc(seq=4, flow=FLOW_F, tcp_seq=0x9000, flags=m.SYN))
        self.assertEqual(out.flow_case, "restart")
        self.assertEqual(self.flow().epoch, self.lane.bearers[BEARER_SET][0].epoch)
        # the next hole is radio loss again
        out = self.lane.process(desc(seq=5, flow=FLOW_F, tcp_seq=0x9001 + 500, length=100))
        self.assertEqual((out.raised, out.event.size), (2, 500))

    def test_late_syn_without_gtp_sequence(self):
        self.lane.process(desc(flow=FLOW_F, tcp_seq=0x100, flags=m.SYN))
        self.lane.process(desc(flow=FLOW_F, tcp_seq=0x101, length=1000))
        out = self.lane.process(desc(flow=FLOW_F, tcp_seq=0x100, flags=m.SYN))
        self.assertEqual((out.flow_case, self.flow().next_seq), ("restart", 0x101))
        out = self.lane.process(desc(flow=FLOW_F, tcp_seq=0x101 + 1000, length=1000))
        self.assertEqual((out.flow_case, out.raised, self.flow().hole_len), ("hole", 0, 1000))

    def test_syn_on_new_flow_is_no_restart(self):
        out = self.lane.process(desc(seq=1, flow=FLOW_F, tcp_seq=0, flags=m.SYN))
        self.assertEqual(out.flow_case, "new")

    def test_syn_behind_on_new_flow_takes_bearer_epoch(self):
        self.lane.process(desc(seq=1))
        self.lane.process(desc(seq=3))
        out = self.lane.process(desc(seq=2, flow=FLOW_F, tcp_seq=0x9000, flags=m.SYN))
        self.assertEqual((out.bearer_state, out.flow_case), ("behind", "new"))
        self.assertEqual(self.flow().epoch, self.lane.bearers[BEARER_SET][0].epoch)

    def test_new_connection_syn_overtaken(self):
        # GTP-U 9 of flow G overtakes 8, which carries the SYN of F's new connection
        gtp = self.connection(0x80000000, 1)
        self.assertEqual(gtp, 7)
        sent = [(7, FLOW_G, 5000, 100, DATA), (9, FLOW_G, 5100, 100, DATA), (8, FLOW_F, 0x40000000, 0, m.SYN),
                (10, FLOW_F, 0x40000001, 0, m.ACK)]
        sent += [(11 + number, FLOW_F, 0x40000001 + 1000 * number, 1000, DATA) for number in range(6)]
        events = []
        for number, flow, seq, length, flags in sent:
            out = self.lane.process(desc(seq=number, flow=flow, tcp_seq=seq, length=length, flags=flags,
                                         ack=0x6000, direction=1, time=0x00400000 | number))
            if out.event:
                events.append((number, out.event))
            if number == 8:
                restarted = self.flow()
                bearer = replace(self.lane.bearers[BEARER_SET][0])
            if number == 10:
                epoch_after = self.flow().epoch
        self.assertEqual(events, [(9, m.Event(cls=1, dir=1, lane=LANE, teid=TEID, size=1, timestamp=9))])

        self.assertEqual((bearer.epoch, bearer.reorder_count), (1, 1))
        self.assertEqual(restarted, m.Flow(valid=1, tag=8, next_seq=0x40000001, epoch=129, age=4))
        self.assertEqual(epoch_after, 1)
        entry = self.flow()
        counts = (entry.retx_count, entry.hole_count, entry.dupack_count)
        self.assertEqual((entry.next_seq, entry.high_ack, counts), (0x40001771, 0x6000, (0, 0, 0)))

    def test_late_copy_of_own_syn_uplink(self):
        # Two bearers of other sets come first, so that the bearer draws epoch 170 and the late SYN's flow
        # 170 + 128 - 256 = 42. The SYN of GTP-U 20 is either delayed behind 21 and 22, which then open the
        # tunnel, or sent twice.
        start = 0x7FFFFF00
        sent = {20: (start, 0, m.SYN), 21: (start + 1, 1000, DATA), 22: (start + 1001, 1000, DATA)}
        for order in ((21, 22, 20), (20, 21, 22, 20)):
            with self.subTest(order=order):
                self.lane = m.Lane(LANE)
                for bearer_set in (0x10, 0x11):
                    self.lane.process(desc(seq=1, teid=m.unmix(0x123 << 10 | bearer_set << 2 | LANE)))
                for number in order:
                    seq, length, flags = sent[number]
                    out = self.lane.process(desc(seq=number, flow=FLOW_F, tcp_seq=seq, length=length,
                                                 flags=flags, ack=0x5000, time=0x00200000))
                    self.assertIsNone(out.event)
                bearer = self.lane.bearers[BEARER_SET][0]
                self.assertEqual((bearer.epoch, bearer.next_seq), (170, 23))
                self.assertEqual(self.flow(), m.Flow(valid=1, tag=8, next_seq=start + 1, epoch=42, age=2))
                self.assertEqual((out.bearer_state, out.flow_case), ("behind", "restart"))

                # The next forward segment shows the bytes of 21 and 22 as a hole, which stays quiet
                out = self.lane.process(desc(seq=23, flow=FLOW_F, tcp_seq=start + 2001, length=1000,
                                             flags=DATA, ack=0x5000))
                self.assertEqual((out.bearer_state, out.flow_case, out.raised), ("in_order", "hole", 0))
                entry = self.flow()
                hole = (entry.hole_count, entry.hole_lo, entry.hole_len)
                self.assertEqual((entry.next_seq, hole, entry.epoch), (start + 3001, (1, 0xFF01, 2000), 170))
                self.segments(24, start + 3001, 3, 0, 0x5000)
                self.assertEqual((self.flow().retx_count, self.flow().hole_count), (0, 1))

                # With the epochs equal again a true hole is radio loss
                out = self.lane.process(desc(seq=27, flow=FLOW_F, tcp_seq=start + 7001, length=1000,
                                             flags=DATA, ack=0x5000))
                self.assertEqual((out.raised, out.event.size), (m.CLASS_RADIO, 1000))


class HeldAtReset(unittest.TestCase):
    """The word on each busy port when rst_n falls is processed first on the empty tables."""

    def streams(self, case, words=1):
        templates = {}
        for link in range(m.LANES):
            tunnel = g.Tunnel(case, link, link, 4 + link)
            flow = tunnel.add_flow(8 + link)
            case.send(link, g.packet(tunnel, 0x00500000, tunnel.take_gtp(), flow, flow.segment(600)))
            record = ((flow.next_seq - 10) & m.MASK32, 0, m.ACK)
            word = g.packet(tunnel, 0x00500000, None, flow, record, ack=(flow.ack - 5) & m.MASK32)
            templates[link] = [word] * words
        case.sync()
        case.burst(templates)
        return templates

    def test_held_words_allocate_after_reset(self):
        case = g.Case("held")
        templates = self.streams(case)
        held = case.clk_reset(3, g.HOLD_OFFERS, fall_ps=700)
        self.assertEqual(held, [(link, templates[link][0]) for link in range(m.LANES)])
        self.assertEqual(case.commands[-1] >> 144, 700)
        for link, word in held:
            lane, bearer_set, _ = m.bearer_index(word.teid, word.dir)
            flow_set, flow_tag = m.flow_index(word.flow_id)
            bearer = case.model.lanes[lane].bearers[bearer_set][0]
            self.assertEqual((bearer.valid, bearer.seq_valid, bearer.next_seq), (1, 0, 0))
            self.assertEqual(case.model.lanes[lane].flows[flow_set][0],
                             m.Flow(valid=1, tag=flow_tag, next_seq=word.tcp_seq, high_ack=word.tcp_ack,
                                    epoch=bearer.epoch, age=5))
            self.assertEqual(g.held_entries(case, [(link, word)]),
                             [(lane, 0, 0, bearer_set), (lane, 1, 0, flow_set)])
        case.check_order_free()

    def test_reset_without_hold_drops_every_word(self):
        case = g.Case("dropped")
        self.streams(case)
        self.assertEqual(case.clk_reset(3), [])
        self.assertFalse(any(entry.valid for lane in case.model.lanes for ways in lane.bearers
                             for entry in ways))

    def test_hold_needs_one_word_templates(self):
        case = g.Case("two_words")
        self.streams(case, words=2)
        with self.assertRaises(AssertionError):
            case.clk_reset(3, g.HOLD_OFFERS)


class Allocation(unittest.TestCase):
    def setUp(self):
        self.lane = m.Lane(0)
        base = 0x12345 << 10 | 0x05 << 2
        self.teids = [m.unmix(base + (n << 10)) for n in range(3)]

    def test_victim_by_age(self):
        a, b, c = self.teids
        self.lane.process(desc(teid=a, seq=1, time=0x00200000))
        self.lane.process(desc(teid=b, seq=1, time=0x00500000))
        ways = self.lane.bearers[5]
        self.assertEqual([w.tag for w in ways], [m.mix(a) >> 10, m.mix(b) >> 10])
        # now 6: a idle 4, b idle 1
        out = self.lane.process(desc(teid=c, seq=1, time=0x00600000))
        self.assertEqual((out.bearer_state, out.bearer_way), ("new", 0))
        # now 1 wraps: c idle 11, b idle 12
        out = self.lane.process(desc(teid=a, seq=1, time=0x01100000))
        self.assertEqual(out.bearer_way, 1)

    def test_tie_takes_way_zero(self):
        a, b, c = self.teids
        self.lane.process(desc(teid=a, time=0x00300000))
        self.lane.process(desc(teid=b, time=0x00300000))
        self.assertEqual(self.lane.process(desc(teid=c, time=0x00300000)).bearer_way, 0)

    def test_direction_is_part_of_tag(self):
        a = self.teids[0]
        self.lane.process(desc(teid=a, seq=10))
        out = self.lane.process(desc(teid=a, seq=50, direction=1))
        self.assertEqual((out.bearer_state, out.bearer_way), ("new", 1))

    def test_eviction_starts_afresh(self):
        a, b, c = self.teids
        self.lane.process(desc(teid=a, seq=10, time=0x00100000))
        self.lane.process(desc(teid=b, seq=10, time=0x00200000))
        self.lane.process(desc(teid=c, seq=10, time=0x00300000))
        out = self.lane.process(desc(teid=a, seq=20, time=0x00400000))
        self.assertEqual((out.bearer_state, out.raised), ("new", 0))

    def test_r13_flow_readout_is_whole_entry(self):
        # Flow eviction replaces both halves of the way at once
        analyzer = m.Analyzer()
        teid = self.teids[0]
        flows = [m.flow_id_for(3, tag) for tag in (1, 2, 3)]
        for number, flow in enumerate(flows):
            analyzer.process(desc(teid=teid, seq=number, flow=flow, tcp_seq=1000 * number, ack=77,
                                  length=10, time=number << 20))
        command = m.readout_command(0, 1, 0, 3)
        self.assertEqual(command, 0x00D)
        entry = m.Flow.unpack(analyzer.readout(command))
        self.assertEqual(entry, m.Flow(valid=1, tag=3, next_seq=2010, high_ack=77, age=2))
        words = analyzer.readout_words(command)
        self.assertEqual(words[0] | words[1] << 32 | words[2] << 64 | words[3] << 96, entry.pack())
        bearer_words = analyzer.readout_words(m.readout_command(0, 0, 0, 5))
        self.assertEqual(bearer_words[2:], [0, 0])


class Epochs(unittest.TestCase):
    def setUp(self):
        self.lane = m.Lane(LANE)

    def teid(self, tag, bearer_set=BEARER_SET):
        return m.unmix(tag << 10 | bearer_set << 2 | LANE)

    def bearer(self, tag=KEY_TAG):
        return next(entry for entry in self.lane.bearers[BEARER_SET] if entry.valid and entry.tag == tag)

    def flow(self):
        return self.lane.flows[8][0]

    def allocate_elsewhere(self, count, first_tag=0x100):
        """count new bearers in the lane, none in the set of TEID"""
        sets = [number for number in range(m.BEARER_SETS) if number != BEARER_SET]
        for number in range(count):
            teid = self.teid(first_tag + number, sets[number % len(sets)])
            out = self.lane.process(desc(teid=teid, seq=number, time=0x00800000))
            self.assertEqual(out.bearer_state, "new")

    def test_bearer_reallocated_under_live_flow(self):
        self.lane.process(desc(seq=1, flow=FLOW_F, tcp_seq=0, length=1000, time=0x00100000))

        # two tunnels of the same set evict the bearer, the flow stays
        for tag, time in ((0x1111, 0x00200000), (0x2222, 0x00300000)):
            self.lane.process(desc(teid=self.teid(tag), seq=1, time=time))
        self.assertFalse(any(entry.valid and entry.tag == KEY_TAG for entry in self.lane.bearers[BEARER_SET]))
        self.assertEqual(self.lane.process(desc(seq=50, time=0x00400000)).bearer_state, "new")
        before = (self.flow().epoch, self.bearer().epoch)

        # the first hole under the new bearer only moves the flow on
        out = self.lane.process(desc(seq=51, flow=FLOW_F, tcp_seq=2000, length=1000, time=0x00400000))
        self.assertEqual((out.bearer_state, out.flow_case, out.raised), ("in_order", "hole", 0))
        self.assertNotEqual(*before)
        self.assertEqual(self.flow().epoch, self.bearer().epoch)
        out = self.lane.process(desc(seq=52, flow=FLOW_F, tcp_seq=4000, length=1000, time=0x00400000))
        self.assertEqual((out.raised, out.event.size), (2, 1000))

    def test_five_gaps_while_flow_idle(self):
        self.lane.process(desc(seq=1, flow=FLOW_F, tcp_seq=0, length=1000))
        self.lane.process(desc(seq=2, flow=FLOW_G, tcp_seq=0, length=1000))

        # F's last segment comes with the first gap, G's packets with the next three
        out = self.lane.process(desc(seq=4, flow=FLOW_F, tcp_seq=1000, length=1000))
        self.assertEqual((out.raised, out.flow_case), (1, "in_order"))
        for number, seq in enumerate((6, 8, 10)):
            out = self.lane.process(desc(seq=seq, flow=FLOW_G, tcp_seq=1000 * (number + 1), length=1000))
            self.assertEqual(out.raised, 1)

        # GTP-U 11 carried F's bytes 2000 to 2999 and G's packet 12 reports the fifth gap
        out = self.lane.process(desc(seq=12, flow=FLOW_G, tcp_seq=4000, length=1000))
        self.assertEqual((out.raised, out.event.size), (1, 1))
        out = self.lane.process(desc(seq=13, flow=FLOW_F, tcp_seq=3000, length=1000))
        self.assertEqual((out.bearer_state, out.flow_case, out.raised), ("in_order", "hole", 0))

    def c1_sequence(self, early_gaps):
        """B and F at one epoch, the counter comes round to it, then GTP-U 102 with F's bytes is lost"""
        self.allocate_elsewhere(40)
        self.lane.process(desc(seq=99, flow=FLOW_F, tcp_seq=0, length=1400))
        epoch = self.bearer().epoch
        self.assertEqual(self.flow().epoch, epoch)
        self.lane.process(desc(seq=100, flow=FLOW_F, tcp_seq=1400, length=1400))

        # G's packets carry the early gaps while F is idle
        seq = 100
        g_seq = 0
        for _ in range(early_gaps):
            seq += 2
            out = self.lane.process(desc(seq=seq, flow=FLOW_G, tcp_seq=g_seq, length=100))
            self.assertEqual(out.bearer_state, "gap")
            g_seq += 100
        self.allocate_elsewhere(255, first_tag=0x1000)

        # a new bearer here would draw the epoch of B and F again
        lane = copy.deepcopy(self.lane)
        probe = lane.process(desc(teid=self.teid(0x3333, BEARER_SET ^ 1), seq=0))
        self.assertEqual(lane.bearers[BEARER_SET ^ 1][probe.bearer_way].epoch, epoch)

        out = self.lane.process(desc(seq=seq + 3, flow=FLOW_G, tcp_seq=g_seq, length=100))
        self.assertEqual((out.bearer_state, out.raised, out.event.size), ("gap", 1, 2))
        out = self.lane.process(desc(seq=seq + 4, flow=FLOW_F, tcp_seq=4200, length=1400))
        self.assertEqual((out.bearer_state, out.flow_case, out.raised), ("in_order", "hole", 0))

    def test_c1_counter_comes_round(self):
        self.c1_sequence(early_gaps=0)

    def test_c1_after_three_gaps(self):
        self.c1_sequence(early_gaps=3)

    def test_counter_counts_bearer_allocations_only(self):
        self.lane.process(desc(seq=1, flow=FLOW_F, tcp_seq=0, length=10))
        first = self.bearer().epoch

        # flow allocations, gaps and hits leave the counter
        self.lane.process(desc(seq=5, flow=FLOW_G, tcp_seq=0, length=10))
        self.lane.process(desc(seq=9, flow=m.flow_id_for(20, 1), tcp_seq=0, length=10))
        self.lane.process(desc(seq=10))
        self.allocate_elsewhere(1)
        self.lane.process(desc(teid=self.teid(0x1111), seq=1))
        self.assertEqual(self.bearer(0x1111).epoch, (first + 2 * m.ALLOCATION_STEP) & 0xFF)

    def test_allocation_step(self):
        self.assertEqual(m.ALLOCATION_STEP * m.ALLOCATION_INVERSE % 256, 1)
        values = set()
        counter = 0
        for _ in range(256):
            values.add(counter)
            counter = (counter + m.ALLOCATION_STEP) & 0xFF
        self.assertEqual(len(values), 256)
        offsets = [m.ALLOCATION_STEP * k % 256 for k in range(1, 9)]
        self.assertEqual(offsets, [85, 170, 255, 84, 169, 254, 83, 168])

    def test_reallocated_two_allocations_after_two_gaps(self):
        # X holds way 0, so that B lands in way 1 at counter c
        x_teid = self.teid(0x1111)
        self.lane.process(desc(teid=x_teid, seq=1, time=0x00000000))
        c = self.lane.allocation_counter
        self.lane.process(desc(seq=10, flow=FLOW_F, tcp_seq=0, length=1000, time=0x00100000))
        self.assertEqual((self.bearer().epoch, self.flow().epoch), (c, c))

        # two gaps, each with a segment of F, take B and F to c + 2
        for number, seq in enumerate((12, 14)):
            out = self.lane.process(desc(seq=seq, flow=FLOW_F, tcp_seq=1000 * (number + 1), length=1000,
                                         time=0x00100000))
            self.assertEqual((out.bearer_state, out.flow_case, out.raised), ("gap", "in_order", 1))
        self.assertEqual((self.bearer().epoch, self.flow().epoch), ((c + 2) & 0xFF, (c + 2) & 0xFF))

        # X is used again, B2 evicts B, then B comes back and evicts X
        self.lane.process(desc(teid=x_teid, seq=2, time=0x00300000))
        out = self.lane.process(desc(teid=self.teid(0x2222), seq=1, time=0x00400000))
        self.assertEqual((out.bearer_state, out.bearer_way), ("new", 1))
        out = self.lane.process(desc(seq=40, time=0x00500000))
        self.assertEqual((out.bearer_state, out.bearer_way), ("new", 0))
        self.assertEqual(self.bearer().epoch, (c + 2 * m.ALLOCATION_STEP) & 0xFF)
        self.assertNotEqual(self.bearer().epoch, self.flow().epoch)

        # F's next hole comes after GTP-U that was never tracked across the reallocation
        out = self.lane.process(desc(seq=41, flow=FLOW_F, tcp_seq=5000, length=1000, time=0x00500000))
        self.assertEqual((out.bearer_state, out.flow_case, out.raised), ("in_order", "hole", 0))

    def test_counter_per_lane_from_reset(self):
        analyzer = m.Analyzer()
        for number in range(3):
            analyzer.process(desc(teid=m.unmix(number << 10 | 7 << 2 | 0), seq=0))
        analyzer.process(desc(seq=0))
        entry = analyzer.readout(m.readout_command(LANE, 0, 0, BEARER_SET))
        self.assertEqual(m.Bearer.unpack(entry).epoch, 0)
        analyzer.reset()
        analyzer.process(desc(teid=m.unmix(5 << 10 | 7 << 2 | 0), seq=0))
        entry = analyzer.readout(m.readout_command(0, 0, 0, 7))
        self.assertEqual(m.Bearer.unpack(entry).epoch, 0)

    def test_residual_after_256_gaps(self):
        # the specification accepts a false match after 256 gaps with the flow idle
        self.lane.process(desc(seq=0, flow=FLOW_F, tcp_seq=0, length=100))
        for step in range(256):
            self.lane.process(desc(seq=2 * step + 2))
        out = self.lane.process(desc(seq=513, flow=FLOW_F, tcp_seq=200, length=100))
        self.assertEqual((out.flow_case, out.raised), ("hole", 2))


class ClassEnables(unittest.TestCase):
    def test_disabled_class_still_updates(self):
        lane = m.Lane(LANE)
        lane.process(desc(seq=1, flow=FLOW_F, tcp_seq=0, length=100), class_en=0xE)
        out = lane.process(desc(seq=3, flow=FLOW_F, tcp_seq=0, length=100), class_en=0xE)
        # a gap and a retransmit at once: the gap is raised, disabled, and nothing is sent
        self.assertEqual((out.raised, out.flow_case, out.event), (1, "retransmit", None))
        self.assertEqual(lane.bearers[BEARER_SET][0].gap_count, 1)
        self.assertEqual(lane.flows[8][0].retx_count, 1)
        out = lane.process(desc(seq=4, flow=FLOW_F, tcp_seq=0, length=100), class_en=0x8)
        self.assertEqual(out.event.cls, 4)

    def test_radio_and_core_enables_apart(self):
        # a 300-byte hole in each direction, under CLASS_EN 0x4 (core only) and 0x2 (radio only)
        for class_en, sent in ((0x4, (None, 3)), (0x2, (2, None))):
            lane = m.Lane(LANE)
            got = []
            for direction in (0, 1):
                teid = TEID if direction == 0 else m.unmix(0x0222222 << 10 | BEARER_SET << 2 | LANE)
                flow = FLOW_F if direction == 0 else FLOW_G
                lane.process(desc(seq=1, flow=flow, tcp_seq=0, length=100, teid=teid, direction=direction),
                             class_en=class_en)
                out = lane.process(desc(seq=2, flow=flow, tcp_seq=400, length=100, teid=teid,
                                        direction=direction), class_en=class_en)
                self.assertEqual(out.raised, 2 + direction)
                got.append(out.event.cls if out.event else None)
            self.assertEqual(tuple(got), sent, hex(class_en))

    def test_analyzer_reset(self):
        analyzer = m.Analyzer()
        analyzer.class_en = 0x3
        analyzer.process(desc(seq=1))
        analyzer.reset()
        self.assertEqual(analyzer.class_en, 0xF)
        self.assertEqual(analyzer.readout(m.readout_command(LANE, 0, 0, BEARER_SET)), 0)


if __name__ == "__main__":
    unittest.main()
