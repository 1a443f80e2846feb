// Bearer update in UP, the one-cycle loop of the bearer table.
// The stored entry, or the result of the request one slot ahead when it used
// the same entry, is compared with gtp_seq modulo 2^16 and the next entry is
// selected. Everything that does not depend on the entry comes precomputed,
// and each field's stepped value is formed beside the compare, so the
// compare's result only selects.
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
  input  logic [7:0]  allocation_epoch,

  output logic [63:0] entry,
  output logic [7:0]  epoch,
  output logic [7:0]  old_epoch,
  output logic        behind,
  output logic        in_order,
  output logic        gap,
  output logic [15:0] gap_size
);

  logic [63:0] base;
  logic [15:0] next_seq;
  logic        seq_valid;
  logic [3:0]  gap_count;
  logic [2:0]  dup_count;
  logic [3:0]  reorder_count;

  logic [15:0] distance;
  logic        seq_equal;
  logic        seq_repeat;
  logic        tracking;
  logic        duplicate;
  logic        reorder;

  logic [7:0]  epoch_step;
  logic [7:0]  epoch_kept;
  logic [3:0]  gap_count_kept;
  logic [3:0]  gap_count_step;
  logic [2:0]  dup_count_kept;
  logic [2:0]  dup_count_step;
  logic [3:0]  reorder_count_kept;
  logic [3:0]  reorder_count_step;

  logic [15:0] next_seq_new;
  logic        seq_valid_new;
  logic [3:0]  gap_count_new;
  logic [2:0]  dup_count_new;
  logic [3:0]  reorder_count_new;

  // Forwarded state select
  assign base = same_as_prev ? prev_entry : stored_entry;

  assign next_seq = base[39:24];
  assign seq_valid = base[40];
  assign old_epoch = base[48:41];
  assign gap_count = base[56:53];
  assign dup_count = base[59:57];
  assign reorder_count = base[63:60];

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

  // Stepped fields, beside the compare
  // A gap or a late packet implies a hit, so the kept value already carries
  // the allocation case and the compare's result picks last.
  assign epoch_step = old_epoch + 8'd1;
  assign epoch_kept = hit ? old_epoch : allocation_epoch;

  assign gap_count_kept = gap_count & {4{hit}};
  assign gap_count_step = gap_count + {3'd0, ~&gap_count};
  assign dup_count_kept = dup_count & {3{hit}};
  assign dup_count_step = dup_count + {2'd0, ~&dup_count};
  assign reorder_count_kept = reorder_count & {4{hit}};
  assign reorder_count_step = reorder_count + {3'd0, ~&reorder_count};

  // Next entry
  assign next_seq_new = (gtp_s & ~behind) ? gtp_next : (next_seq & {16{hit}});
  assign seq_valid_new = gtp_s | (hit & seq_valid);
  assign epoch = gap ? epoch_step : epoch_kept;
  assign gap_count_new = gap ? gap_count_step : gap_count_kept;
  assign dup_count_new = duplicate ? dup_count_step : dup_count_kept;
  assign reorder_count_new = reorder ? reorder_count_step : reorder_count_kept;

  assign entry = readout ? base : {reorder_count_new, dup_count_new, gap_count_new, now, epoch, seq_valid_new, next_seq_new, tag, 1'b1};

endmodule
