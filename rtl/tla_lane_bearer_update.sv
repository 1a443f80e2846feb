// Bearer update in UP, the one-cycle loop of the bearer table.
// The stored entry, or the result of the request one slot ahead when it used
// the same entry, is compared with gtp_seq modulo 2^16 and the next entry is
// selected. Everything that does not depend on the entry comes precomputed.
module tla_lane_bearer_update (
  input  logic        readout,
  input  logic        hit,
  input  logic        same_as_prev,
  input  logic [63:0] stored_entry,
  input  logic [63:0] prev_entry,
  input  logic [22:0] tag,
  input  logic        gtp_s,
  input  logic [15:0] gtp_seq,
  input  logic [15:0] gtp_next,
  input  logic [3:0]  now,

  output logic [63:0] entry,
  output logic [1:0]  epoch,
  output logic        behind,
  output logic        in_order,
  output logic        gap,
  output logic [15:0] gap_size
);

  logic [63:0] base;
  logic [15:0] next_seq;
  logic        seq_valid;
  logic [1:0]  base_epoch;
  logic [5:0]  gap_count;
  logic [4:0]  dup_count;
  logic [5:0]  reorder_count;

  logic [15:0] distance;
  logic        seq_equal;
  logic        seq_repeat;
  logic        tracking;
  logic        duplicate;
  logic        reorder;

  logic [15:0] next_seq_new;
  logic        seq_valid_new;
  logic [5:0]  gap_count_new;
  logic [4:0]  dup_count_new;
  logic [5:0]  reorder_count_new;

  // Forwarded state select
  assign base = same_as_prev ? prev_entry : stored_entry;

  assign next_seq = base[39:24];
  assign seq_valid = base[40];
  assign base_epoch = base[42:41];
  assign gap_count = base[52:47];
  assign dup_count = base[57:53];
  assign reorder_count = base[63:58];

  // Sequence state
  assign distance = gtp_seq - next_seq;
  assign seq_equal = gtp_seq == next_seq;
  assign seq_repeat = gtp_next == next_seq;

  assign tracking = hit & gtp_s & seq_valid;
  assign in_order = tracking & seq_equal;
  assign gap = tracking & ~seq_equal & ~distance[15];
  assign behind = tracking & distance[15];
  assign duplicate = behind & seq_repeat;
  assign reorder = behind & ~seq_repeat;
  assign gap_size = distance;

  // Next entry
  assign next_seq_new = (gtp_s & ~behind) ? gtp_next : (next_seq & {16{hit}});
  assign seq_valid_new = gtp_s | (hit & seq_valid);
  assign epoch = (base_epoch & {2{hit}}) + {1'b0, gap};
  assign gap_count_new = (gap_count & {6{hit}}) + {5'd0, gap & ~&gap_count};
  assign dup_count_new = (dup_count & {5{hit}}) + {4'd0, duplicate & ~&dup_count};
  assign reorder_count_new = (reorder_count & {6{hit}}) + {5'd0, reorder & ~&reorder_count};

  assign entry = readout ? base : {reorder_count_new, dup_count_new, gap_count_new, now, epoch, seq_valid_new, next_seq_new, tag, 1'b1};

endmodule
