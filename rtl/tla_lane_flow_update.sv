// Flow update in UP, the one-cycle loop of the flow table.
// The stored entry, or the result of the request one slot ahead when it used
// the same entry, is compared with the segment modulo 2^32, and the case
// (in order, hole, overlap, fill, retransmit or old) selects the next entry.
// A SYN starts the flow again, as a new flow would, also behind a late bearer.
// Segment end, length and flag tests come precomputed from earlier stages.
module tla_lane_flow_update (
  input  logic         readout,
  input  logic         hit,
  input  logic         same_as_prev,
  input  logic [127:0] stored_entry,
  input  logic [127:0] prev_entry,
  input  logic [12:0]  tag,
  input  logic [31:0]  tcp_seq,
  input  logic [31:0]  tcp_ack,
  input  logic [31:0]  seg_end,
  input  logic [17:0]  seg_end_low,
  input  logic [15:0]  length,
  input  logic         length_zero,
  input  logic         pure_ack,
  input  logic         ack_flag,
  input  logic         syn,
  input  logic [3:0]   now,
  input  logic         bearer_behind,
  input  logic [7:0]   bearer_epoch,
  input  logic [7:0]   bearer_old_epoch,

  output logic [127:0] entry,
  output logic         hole,
  output logic         retransmit,
  output logic         epoch_match,
  output logic [15:0]  hole_size
);

  logic [127:0] base;
  logic [31:0]  expected;
  logic [15:0]  hole_lo;
  logic [1:0]   hole_count;
  logic [31:0]  high_ack;
  logic [15:0]  hole_len;
  logic [7:0]   epoch;
  logic [1:0]   retx_count;
  logic [1:0]   dupack_count;

  logic         evaluate;
  logic         fresh;
  logic         late_restart;
  logic         segment;
  logic [31:0]  delta;
  logic         seq_equal;
  logic         ahead;
  logic [31:0]  end_delta;
  logic         end_ahead;
  logic         late;
  logic         advance;
  logic         advance_taken;

  logic [18:0]  room_sum;
  logic [18:0]  room_carry;
  logic [18:0]  room;
  logic         wraps;
  logic         in_hole;
  logic         fill_front;

  logic [31:0]  ack_delta;
  logic         ack_ahead;
  logic         ack_unset;
  logic         ack_taken;
  logic         dupack;

  logic [31:0]  next_seq_new;
  logic [15:0]  hole_lo_new;
  logic [15:0]  hole_len_new;
  logic [7:0]   epoch_new;
  logic [31:0]  high_ack_new;
  logic [1:0]   hole_count_new;
  logic [1:0]   retx_count_new;
  logic [1:0]   dupack_count_new;
  logic         unused_bits;

  // Forwarded state select
  assign base = same_as_prev ? prev_entry : stored_entry;

  assign expected = base[45:14];
  assign hole_lo = base[61:46];
  assign hole_count = base[63:62];
  assign high_ack = base[95:64];
  assign hole_len = base[111:96];
  assign epoch = base[119:112];
  assign retx_count = base[125:124];
  assign dupack_count = base[127:126];

  // Segment against the expected sequence
  assign evaluate = hit & ~bearer_behind;
  assign fresh = ~hit | syn;
  assign segment = evaluate & ~syn;
  assign delta = tcp_seq - expected;
  assign seq_equal = tcp_seq == expected;
  assign ahead = ~seq_equal & ~delta[31];
  assign end_delta = seg_end - expected;
  assign end_ahead = (seg_end != expected) & ~end_delta[31];
  assign late = delta[31] & ~end_ahead;
  assign advance = ~late;
  assign hole_size = |delta[30:16] ? 16'hFFFF : delta[15:0];

  // Segment inside the open hole
  // The test o + L <= hole_len with o = (S - hole_lo) mod 2^16 is rewritten
  // as hole_len + hole_lo - (S + L) >= 0, or >= 2^16 when S[15:0] is below
  // hole_lo, so that a single carry-save adder replaces two chained ones.
  assign room_sum = {3'd0, hole_len} ^ {3'd0, hole_lo} ^ ~{1'b0, seg_end_low};
  assign room_carry = {({2'd0, hole_len} & {2'd0, hole_lo}) | ({2'd0, hole_len} & ~seg_end_low[17:0]) | ({2'd0, hole_lo} & ~seg_end_low[17:0]), 1'b1};
  assign room = room_sum + room_carry;
  assign wraps = tcp_seq[15:0] < hole_lo;
  assign in_hole = (hole_len != 16'd0) & ~room[18] & (~wraps | (|room[17:16]));
  assign fill_front = late & ~length_zero & in_hole & (tcp_seq[15:0] == hole_lo);
  assign retransmit = segment & late & ~length_zero & ~in_hole;

  // Acknowledgement
  // A high_ack of 0 stands for no acknowledgement yet, because a flow first
  // seen at a SYN has none and the entry has no bit to spare for it
  assign ack_delta = tcp_ack - high_ack;
  assign ack_ahead = (tcp_ack != high_ack) & ~ack_delta[31];
  assign ack_unset = high_ack == 32'd0;
  assign ack_taken = evaluate & ack_flag & (ack_ahead | ack_unset);
  assign dupack = evaluate & pure_ack & (tcp_ack == high_ack);

  // Events
  assign hole = segment & ahead;

  // A hole counts only behind an in-order bearer, which keeps its epoch, so
  // the compare takes the epoch from before the bearer update and runs
  // beside the bearer's sequence compare instead of after it.
  assign epoch_match = epoch == bearer_old_epoch;

  // Next entry
  assign advance_taken = fresh | (evaluate & advance);
  assign next_seq_new = advance_taken ? seg_end : expected;
  // A SYN behind the bearer may be a late copy that moves next_seq back.
  // Its flow takes the bearer's epoch plus 128, so the hole that the next
  // forward segment shows only moves the flow on.
  assign late_restart = hit & syn & bearer_behind;
  assign epoch_new = advance_taken ? {bearer_epoch[7] ^ late_restart, bearer_epoch[6:0]} : epoch;

  assign high_ack_new = fresh ? (ack_flag ? tcp_ack : 32'd0)
                      : ack_taken ? tcp_ack
                      : high_ack;

  assign hole_lo_new = fresh ? 16'd0
                     : (segment & ahead) ? expected[15:0]
                     : (segment & fill_front) ? seg_end_low[15:0]
                     : hole_lo;

  assign hole_len_new = fresh ? 16'd0
                      : (segment & ahead) ? hole_size
                      : (segment & fill_front) ? hole_len - length
                      : hole_len;

  assign hole_count_new = (hole_count & {2{~fresh}}) + {1'b0, hole & ~&hole_count};
  assign retx_count_new = (retx_count & {2{~fresh}}) + {1'b0, retransmit & ~&retx_count};
  assign dupack_count_new = (dupack_count & {2{~fresh}}) + {1'b0, dupack & ~&dupack_count};

  // Only the signs and the top of room are used
  assign unused_bits = ^{end_delta[30:0], ack_delta[30:0], room[15:0]};

  assign entry = readout ? base
               : {dupack_count_new, retx_count_new, now, epoch_new, hole_len_new,
                  high_ack_new, hole_count_new, hole_lo_new, next_seq_new, tag, 1'b1};

endmodule
