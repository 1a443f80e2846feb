// Analysis lane, with the bearer and flow tables and the loss classification.
// A request passes RQ, RM, RD, MT, UP, CL and EM at one stage per clock, and
// the pipeline never stalls because the top sends descriptors only against
// credits. Both tables are read from RM and written back at the end of CL,
// and the four requests behind a write see it through forwarding in MT and
// UP. Each register carries the prefix of the stage that it feeds.
module tla_lane (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  input  logic [192:0] req_data,
  output logic [1:0]   req_credit,

  output logic         rdo_valid,
  output logic [63:0]  rdo_data,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [63:0]  rec_data,

  input  logic [3:0]   cfg_class_en,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Scan chains are stitched after placement
  logic unused_scan;

  assign scan_out = 4'd0;
  assign unused_scan = ^{scan_in, test_mode};

  // Stage valids
  logic rq_valid;
  logic rm_valid;
  logic rd_valid;
  logic mt_valid;
  (* stage_register *) logic up_valid;
  logic cl_valid;
  logic em_valid;
  logic wb_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid <= 1'b0;
      rm_valid <= 1'b0;
      rd_valid <= 1'b0;
      mt_valid <= 1'b0;
      up_valid <= 1'b0;
      cl_valid <= 1'b0;
      em_valid <= 1'b0;
      wb_valid <= 1'b0;
    end else begin
      rq_valid <= req_valid;
      rm_valid <= rq_valid;
      rd_valid <= rm_valid;
      mt_valid <= rd_valid;
      up_valid <= mt_valid;
      cl_valid <= up_valid;
      em_valid <= cl_valid;
      wb_valid <= em_valid;
    end
  end

  // Stage clock gates
  logic rq_clk;
  logic rm_clk;
  logic rd_clk;
  logic mt_clk;
  logic up_clk;
  logic cl_clk;
  logic em_clk;
  logic wb_clk;

  tla_clock_gate u_rq_gate (.clk(clk), .enable(req_valid), .test_enable(scan_en), .gated_clk(rq_clk));
  tla_clock_gate u_rm_gate (.clk(clk), .enable(rq_valid), .test_enable(scan_en), .gated_clk(rm_clk));
  tla_clock_gate u_rd_gate (.clk(clk), .enable(rm_valid), .test_enable(scan_en), .gated_clk(rd_clk));
  tla_clock_gate u_mt_gate (.clk(clk), .enable(rd_valid), .test_enable(scan_en), .gated_clk(mt_clk));
  tla_clock_gate u_up_gate (.clk(clk), .enable(mt_valid), .test_enable(scan_en), .gated_clk(up_clk));
  tla_clock_gate u_cl_gate (.clk(clk), .enable(up_valid), .test_enable(scan_en), .gated_clk(cl_clk));
  tla_clock_gate u_em_gate (.clk(clk), .enable(cl_valid), .test_enable(scan_en), .gated_clk(em_clk));
  tla_clock_gate u_wb_gate (.clk(clk), .enable(em_valid), .test_enable(scan_en), .gated_clk(wb_clk));

  // RQ stage
  logic        rq_readout;
  logic [31:0] rq_teid;
  logic [15:0] rq_gtp_seq;
  logic        rq_gtp_s;
  logic        rq_dir;
  logic        rq_tcp_valid;
  logic [19:0] rq_flow_id;
  logic [31:0] rq_tcp_seq;
  logic [31:0] rq_tcp_ack;
  logic [15:0] rq_tcp_len;
  logic        rq_fin;
  logic        rq_syn;
  logic        rq_ack_flag;
  logic [3:0]  rq_now;
  logic [9:0]  rq_stamp;
  logic        unused_req;

  // Reserved bit, unused flags and the timestamp bits between now and stamp
  assign unused_req = ^{req_data[191], req_data[190:183], req_data[178:169], req_data[158:156], req_data[154:153]};

  always_ff @(posedge rq_clk) begin
    rq_readout <= req_data[192];
    rq_teid <= req_data[31:0];
    rq_gtp_seq <= req_data[47:32];
    rq_gtp_s <= req_data[48];
    rq_dir <= req_data[49];
    rq_tcp_valid <= req_data[50];
    rq_flow_id <= req_data[70:51];
    rq_tcp_seq <= req_data[102:71];
    rq_tcp_ack <= req_data[134:103];
    rq_tcp_len <= req_data[150:135];
    rq_fin <= req_data[151];
    rq_syn <= req_data[152];
    rq_ack_flag <= req_data[155];
    rq_now <= req_data[182:179];
    rq_stamp <= req_data[168:159];
  end

  function automatic logic [31:0] teid_mix(input logic [31:0] teid);
    logic [31:0] k1;
    logic [31:0] k2;
    k1 = teid ^ (teid >> 16);
    k2 = k1 ^ (k1 << 8);
    return k2 ^ (k2 >> 4);
  endfunction

  logic [31:0] key;
  logic        unused_key;

  assign key = teid_mix(rq_teid);

  // key[1:0] chose this lane at the top
  assign unused_key = ^key[1:0];

  // RM stage
  logic        rm_readout;
  logic [31:0] rm_teid;
  logic        rm_dir;
  logic        rm_gtp_s;
  logic [15:0] rm_gtp_seq;
  logic [15:0] rm_gtp_next;
  logic        rm_tcp_valid;
  logic [31:0] rm_tcp_seq;
  logic [31:0] rm_tcp_ack;
  logic [16:0] rm_length;
  logic        rm_length_zero;
  logic        rm_pure_ack;
  logic        rm_ack_flag;
  logic        rm_syn;
  logic [3:0]  rm_now;
  logic [9:0]  rm_stamp;
  logic [7:0]  rm_bset;
  logic [22:0] rm_btag;
  logic [6:0]  rm_fset;
  logic [12:0] rm_ftag;
  logic        rm_flow_read;

  always_ff @(posedge rm_clk) begin
    rm_readout <= rq_readout;
    rm_teid <= rq_teid;
    rm_dir <= rq_dir;
    rm_gtp_s <= rq_gtp_s;
    rm_gtp_seq <= rq_gtp_seq;
    rm_gtp_next <= rq_gtp_seq + 16'd1;
    rm_tcp_valid <= rq_tcp_valid;
    rm_tcp_seq <= rq_tcp_seq;
    rm_tcp_ack <= rq_tcp_ack;
    rm_length <= {1'b0, rq_tcp_len} + {16'd0, rq_syn} + {16'd0, rq_fin};
    rm_length_zero <= rq_tcp_len == 16'd0;
    rm_pure_ack <= (rq_tcp_len == 16'd0) & ~rq_syn & ~rq_fin & rq_ack_flag;
    rm_ack_flag <= rq_ack_flag;
    rm_syn <= rq_syn;
    rm_now <= rq_now;
    rm_stamp <= rq_stamp;
    rm_bset <= rq_readout ? rq_teid[9:2] : key[9:2];
    rm_btag <= {rq_dir, key[31:10]};
    rm_fset <= rq_readout ? rq_teid[8:2] : (rq_flow_id[6:0] ^ rq_flow_id[13:7]);
    rm_ftag <= rq_flow_id[19:7];
    rm_flow_read <= rq_readout ? rq_teid[0] : rq_tcp_valid;
  end

  // Table macros
  // Bearer macro {set[0], way} holds one way of every second set, and flow
  // macro {way, half} holds one half of one way
  logic        init_busy;
  logic [6:0]  init_row;
  logic [3:0]  grant_left;

  logic        cl_readout;
  logic        cl_tcp_valid;
  logic [7:0]  cl_bset;
  logic [6:0]  cl_fset;
  logic        cl_bway;
  logic        cl_fway;
  logic [63:0] cl_bentry;
  logic [127:0] cl_fentry;
  logic        cl_bwrite;
  logic        cl_fwrite;

  logic [3:0][63:0] bearer_data;
  logic [3:0][63:0] flow_data;
  logic [63:0]      bearer_write_data;
  logic [127:0]     flow_write_data;
  logic [6:0]       bearer_write_row;
  logic [6:0]       flow_write_row;

  assign cl_bwrite = cl_valid & ~cl_readout;
  assign cl_fwrite = cl_bwrite & cl_tcp_valid;

  // Write ports
  assign bearer_write_data = cl_bentry & {64{~init_busy}};
  assign flow_write_data = cl_fentry & {128{~init_busy}};
  assign bearer_write_row = init_busy ? init_row : cl_bset[7:1];
  assign flow_write_row = init_busy ? init_row : cl_fset;

  tla_ctx_ram u_bearer_ram0 (
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (rm_valid & ~rm_bset[0]),
    .read_row     (rm_bset[7:1]),
    .read_data    (bearer_data[0]),
    .write_enable (init_busy | (cl_bwrite & ~cl_bset[0] & ~cl_bway)),
    .write_row    (bearer_write_row),
    .write_data   (bearer_write_data)
  );

  tla_ctx_ram u_bearer_ram1 (
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (rm_valid & ~rm_bset[0]),
    .read_row     (rm_bset[7:1]),
    .read_data    (bearer_data[1]),
    .write_enable (init_busy | (cl_bwrite & ~cl_bset[0] & cl_bway)),
    .write_row    (bearer_write_row),
    .write_data   (bearer_write_data)
  );

  tla_ctx_ram u_bearer_ram2 (
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (rm_valid & rm_bset[0]),
    .read_row     (rm_bset[7:1]),
    .read_data    (bearer_data[2]),
    .write_enable (init_busy | (cl_bwrite & cl_bset[0] & ~cl_bway)),
    .write_row    (bearer_write_row),
    .write_data   (bearer_write_data)
  );

  tla_ctx_ram u_bearer_ram3 (
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (rm_valid & rm_bset[0]),
    .read_row     (rm_bset[7:1]),
    .read_data    (bearer_data[3]),
    .write_enable (init_busy | (cl_bwrite & cl_bset[0] & cl_bway)),
    .write_row    (bearer_write_row),
    .write_data   (bearer_write_data)
  );

  tla_ctx_ram u_flow_ram0 (
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (rm_valid & rm_flow_read),
    .read_row     (rm_fset),
    .read_data    (flow_data[0]),
    .write_enable (init_busy | (cl_fwrite & ~cl_fway)),
    .write_row    (flow_write_row),
    .write_data   (flow_write_data[63:0])
  );

  tla_ctx_ram u_flow_ram1 (
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (rm_valid & rm_flow_read),
    .read_row     (rm_fset),
    .read_data    (flow_data[1]),
    .write_enable (init_busy | (cl_fwrite & ~cl_fway)),
    .write_row    (flow_write_row),
    .write_data   (flow_write_data[127:64])
  );

  tla_ctx_ram u_flow_ram2 (
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (rm_valid & rm_flow_read),
    .read_row     (rm_fset),
    .read_data    (flow_data[2]),
    .write_enable (init_busy | (cl_fwrite & cl_fway)),
    .write_row    (flow_write_row),
    .write_data   (flow_write_data[63:0])
  );

  tla_ctx_ram u_flow_ram3 (
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (rm_valid & rm_flow_read),
    .read_row     (rm_fset),
    .read_data    (flow_data[3]),
    .write_enable (init_busy | (cl_fwrite & cl_fway)),
    .write_row    (flow_write_row),
    .write_data   (flow_write_data[127:64])
  );

  // Segment end
  logic [31:0] seg_end;
  logic [17:0] seg_end_low;

  assign seg_end = rm_tcp_seq + {15'd0, rm_length};
  assign seg_end_low = {2'd0, rm_tcp_seq[15:0]} + {1'b0, rm_length};

  // RD stage
  logic        rd_readout;
  logic [31:0] rd_teid;
  logic        rd_dir;
  logic        rd_gtp_s;
  logic [15:0] rd_gtp_seq;
  logic [15:0] rd_gtp_next;
  logic        rd_tcp_valid;
  logic [31:0] rd_tcp_seq;
  logic [31:0] rd_tcp_ack;
  logic [31:0] rd_seg_end;
  logic [17:0] rd_seg_end_low;
  logic [15:0] rd_length;
  logic [15:0] rd_length_sat;
  logic        rd_length_zero;
  logic        rd_pure_ack;
  logic        rd_ack_flag;
  logic        rd_syn;
  logic [3:0]  rd_now;
  logic [9:0]  rd_stamp;
  logic [7:0]  rd_bset;
  logic [22:0] rd_btag;
  logic [6:0]  rd_fset;
  logic [12:0] rd_ftag;

  always_ff @(posedge rd_clk) begin
    rd_readout <= rm_readout;
    rd_teid <= rm_teid;
    rd_dir <= rm_dir;
    rd_gtp_s <= rm_gtp_s;
    rd_gtp_seq <= rm_gtp_seq;
    rd_gtp_next <= rm_gtp_next;
    rd_tcp_valid <= rm_tcp_valid;
    rd_tcp_seq <= rm_tcp_seq;
    rd_tcp_ack <= rm_tcp_ack;
    rd_seg_end <= seg_end;
    rd_seg_end_low <= seg_end_low;
    // Bit 16 is dropped because only a fill uses the length after RD, and a
    // fill never has a length above hole_len.
    rd_length <= rm_length[15:0];
    rd_length_sat <= rm_length[16] ? 16'hFFFF : rm_length[15:0];
    rd_length_zero <= rm_length_zero;
    rd_pure_ack <= rm_pure_ack;
    rd_ack_flag <= rm_ack_flag;
    rd_syn <= rm_syn;
    rd_now <= rm_now;
    rd_stamp <= rm_stamp;
    rd_bset <= rm_bset;
    rd_btag <= rm_btag;
    rd_fset <= rm_fset;
    rd_ftag <= rm_ftag;
  end

  // Read data of both ways
  logic [1:0][63:0]  bearer_read;
  logic [1:0][127:0] flow_read;
  logic [1:0]        bearer_read_valid;
  logic [1:0]        bearer_read_match;
  logic [1:0][3:0]   bearer_read_idle;
  logic [1:0]        flow_read_valid;
  logic [1:0]        flow_read_match;
  logic [1:0][3:0]   flow_read_idle;

  for (genvar w = 0; w < 2; w++) begin : g_read
    assign bearer_read[w] = rd_bset[0] ? bearer_data[2 + w] : bearer_data[w];
    assign flow_read[w] = {flow_data[2 * w + 1], flow_data[2 * w]};

    assign bearer_read_valid[w] = bearer_read[w][0];
    assign bearer_read_match[w] = bearer_read[w][0] & (bearer_read[w][23:1] == rd_btag);
    assign bearer_read_idle[w] = rd_now - bearer_read[w][52:49];

    assign flow_read_valid[w] = flow_read[w][0];
    assign flow_read_match[w] = flow_read[w][0] & (flow_read[w][13:1] == rd_ftag);
    assign flow_read_idle[w] = rd_now - flow_read[w][123:120];
  end

  // Compares with the requests ahead
  // Index k of these vectors is the request k + 1 slots ahead. The flops of
  // the UP and WB registers carry stage_register so that yosys names them
  // after the register and not after the submodule port that they feed.
  logic [7:0]  mt_bset;
  logic [22:0] mt_btag;
  logic [6:0]  mt_fset;
  logic [12:0] mt_ftag;
  logic [3:0]  mt_now;
  (* stage_register *) logic [7:0]  up_bset;
  (* stage_register *) logic [22:0] up_btag;
  (* stage_register *) logic [6:0]  up_fset;
  (* stage_register *) logic [12:0] up_ftag;
  (* stage_register *) logic [3:0]  up_now;
  logic [22:0] cl_btag;
  logic [12:0] cl_ftag;
  logic [3:0]  cl_now;
  logic [7:0]  em_bset;
  logic [22:0] em_btag;
  logic [6:0]  em_fset;
  logic [12:0] em_ftag;
  logic [3:0]  em_now;

  logic [3:0]      bset_equal;
  logic [3:0]      btag_equal;
  logic [3:0]      fset_equal;
  logic [3:0]      ftag_equal;
  logic [3:0][3:0] ahead_idle;

  assign bset_equal = {rd_bset == em_bset, rd_bset == cl_bset, rd_bset == up_bset, rd_bset == mt_bset};
  assign btag_equal = {rd_btag == em_btag, rd_btag == cl_btag, rd_btag == up_btag, rd_btag == mt_btag};
  assign fset_equal = {rd_fset == em_fset, rd_fset == cl_fset, rd_fset == up_fset, rd_fset == mt_fset};
  assign ftag_equal = {rd_ftag == em_ftag, rd_ftag == cl_ftag, rd_ftag == up_ftag, rd_ftag == mt_ftag};
  assign ahead_idle = {rd_now - em_now, rd_now - cl_now, rd_now - up_now, rd_now - mt_now};

  // MT stage
  logic              mt_readout;
  logic [31:0]       mt_teid;
  logic              mt_readout_way;
  logic              mt_dir;
  logic              mt_gtp_s;
  logic [15:0]       mt_gtp_seq;
  logic [15:0]       mt_gtp_next;
  logic              mt_tcp_valid;
  logic [31:0]       mt_tcp_seq;
  logic [31:0]       mt_tcp_ack;
  logic [31:0]       mt_seg_end;
  logic [17:0]       mt_seg_end_low;
  logic [15:0]       mt_length;
  logic [15:0]       mt_length_sat;
  logic              mt_length_zero;
  logic              mt_pure_ack;
  logic              mt_ack_flag;
  logic              mt_syn;
  logic [9:0]        mt_stamp;
  logic [1:0][63:0]  mt_bread;
  logic [1:0]        mt_bread_valid;
  logic [1:0]        mt_bread_match;
  logic [1:0][3:0]   mt_bread_idle;
  logic [1:0][127:0] mt_fread;
  logic [1:0]        mt_fread_valid;
  logic [1:0]        mt_fread_match;
  logic [1:0][3:0]   mt_fread_idle;
  logic [3:0]        mt_bset_equal;
  logic [3:0]        mt_btag_equal;
  logic [3:0]        mt_fset_equal;
  logic [3:0]        mt_ftag_equal;
  logic [3:0][3:0]   mt_ahead_idle;

  always_ff @(posedge mt_clk) begin
    mt_readout <= rd_readout;
    mt_teid <= rd_teid;
    mt_readout_way <= rd_teid[1];
    mt_dir <= rd_dir;
    mt_gtp_s <= rd_gtp_s;
    mt_gtp_seq <= rd_gtp_seq;
    mt_gtp_next <= rd_gtp_next;
    mt_tcp_valid <= rd_tcp_valid;
    mt_tcp_seq <= rd_tcp_seq;
    mt_tcp_ack <= rd_tcp_ack;
    mt_seg_end <= rd_seg_end;
    mt_seg_end_low <= rd_seg_end_low;
    mt_length <= rd_length;
    mt_length_sat <= rd_length_sat;
    mt_length_zero <= rd_length_zero;
    mt_pure_ack <= rd_pure_ack;
    mt_ack_flag <= rd_ack_flag;
    mt_syn <= rd_syn;
    mt_now <= rd_now;
    mt_stamp <= rd_stamp;
    mt_bset <= rd_bset;
    mt_btag <= rd_btag;
    mt_fset <= rd_fset;
    mt_ftag <= rd_ftag;
    mt_bread <= bearer_read;
    mt_bread_valid <= bearer_read_valid;
    mt_bread_match <= bearer_read_match;
    mt_bread_idle <= bearer_read_idle;
    mt_fread <= flow_read;
    mt_fread_valid <= flow_read_valid;
    mt_fread_match <= flow_read_match;
    mt_fread_idle <= flow_read_idle;
    mt_bset_equal <= bset_equal;
    mt_btag_equal <= btag_equal;
    mt_fset_equal <= fset_equal;
    mt_ftag_equal <= ftag_equal;
    mt_ahead_idle <= ahead_idle;
  end

  // In-flight writes
  logic         em_readout;
  logic         em_tcp_valid;
  logic         em_bway;
  logic         em_fway;
  logic [63:0]  em_bentry;
  logic [127:0] em_fentry;

  (* stage_register *) logic up_readout;
  (* stage_register *) logic up_tcp_valid;
  (* stage_register *) logic up_bway;
  (* stage_register *) logic up_fway;

  (* stage_register *) logic         wb_readout;
  (* stage_register *) logic         wb_tcp_valid;
  (* stage_register *) logic         wb_bway;
  (* stage_register *) logic         wb_fway;
  (* stage_register *) logic [63:0]  wb_bentry;
  (* stage_register *) logic [127:0] wb_fentry;

  logic up_bwrite;
  logic up_fwrite;
  logic em_bwrite;
  logic em_fwrite;
  logic wb_bwrite;
  logic wb_fwrite;

  assign up_bwrite = up_valid & ~up_readout;
  assign up_fwrite = up_bwrite & up_tcp_valid;
  assign em_bwrite = em_valid & ~em_readout;
  assign em_fwrite = em_bwrite & em_tcp_valid;
  assign wb_bwrite = wb_valid & ~wb_readout;
  assign wb_fwrite = wb_bwrite & wb_tcp_valid;

  logic         bearer_hit;
  logic         bearer_way;
  logic         bearer_same;
  logic [63:0]  bearer_entry;
  logic         flow_hit;
  logic         flow_way;
  logic         flow_same;
  logic [127:0] flow_entry;

  tla_lane_lookup #(
    .ENTRY_WIDTH (64)
  ) u_bearer_lookup (
    .readout                (mt_readout),
    .readout_way            (mt_readout_way),
    .read_valid             (mt_bread_valid),
    .read_match             (mt_bread_match),
    .read_idle              (mt_bread_idle),
    .read_entry             (mt_bread),
    .pred_write             ({wb_bwrite, em_bwrite, cl_bwrite, up_bwrite}),
    .pred_way               ({wb_bway, em_bway, cl_bway, up_bway}),
    .pred_set_equal         (mt_bset_equal),
    .pred_tag_equal         (mt_btag_equal),
    .pred_idle              (mt_ahead_idle),
    .pred_entry             ({wb_bentry, em_bentry, cl_bentry}),
    .hit                    (bearer_hit),
    .way                    (bearer_way),
    .same_as_prev           (bearer_same),
    .entry                  (bearer_entry)
  );

  tla_lane_lookup #(
    .ENTRY_WIDTH (128)
  ) u_flow_lookup (
    .readout                (mt_readout),
    .readout_way            (mt_readout_way),
    .read_valid             (mt_fread_valid),
    .read_match             (mt_fread_match),
    .read_idle              (mt_fread_idle),
    .read_entry             (mt_fread),
    .pred_write             ({wb_fwrite, em_fwrite, cl_fwrite, up_fwrite}),
    .pred_way               ({wb_fway, em_fway, cl_fway, up_fway}),
    .pred_set_equal         (mt_fset_equal),
    .pred_tag_equal         (mt_ftag_equal),
    .pred_idle              (mt_ahead_idle),
    .pred_entry             ({wb_fentry, em_fentry, cl_fentry}),
    .hit                    (flow_hit),
    .way                    (flow_way),
    .same_as_prev           (flow_same),
    .entry                  (flow_entry)
  );

  // UP stage
  (* stage_register *) logic [31:0]  up_teid;
  (* stage_register *) logic         up_dir;
  (* stage_register *) logic         up_gtp_s;
  (* stage_register *) logic [15:0]  up_gtp_seq;
  (* stage_register *) logic [15:0]  up_gtp_next;
  (* stage_register *) logic [31:0]  up_tcp_seq;
  (* stage_register *) logic [31:0]  up_tcp_ack;
  (* stage_register *) logic [31:0]  up_seg_end;
  (* stage_register *) logic [17:0]  up_seg_end_low;
  (* stage_register *) logic [15:0]  up_length;
  (* stage_register *) logic [15:0]  up_length_sat;
  (* stage_register *) logic         up_length_zero;
  (* stage_register *) logic         up_pure_ack;
  (* stage_register *) logic         up_ack_flag;
  (* stage_register *) logic         up_syn;
  (* stage_register *) logic [9:0]   up_stamp;
  (* stage_register *) logic         up_bhit;
  (* stage_register *) logic         up_bsame;
  (* stage_register *) logic [63:0]  up_bentry;
  (* stage_register *) logic         up_fhit;
  (* stage_register *) logic         up_fsame;
  (* stage_register *) logic [127:0] up_fentry;

  always_ff @(posedge up_clk) begin
    up_readout <= mt_readout;
    up_teid <= mt_teid;
    up_dir <= mt_dir;
    up_gtp_s <= mt_gtp_s;
    up_gtp_seq <= mt_gtp_seq;
    up_gtp_next <= mt_gtp_next;
    up_tcp_valid <= mt_tcp_valid;
    up_tcp_seq <= mt_tcp_seq;
    up_tcp_ack <= mt_tcp_ack;
    up_seg_end <= mt_seg_end;
    up_seg_end_low <= mt_seg_end_low;
    up_length <= mt_length;
    up_length_sat <= mt_length_sat;
    up_length_zero <= mt_length_zero;
    up_pure_ack <= mt_pure_ack;
    up_ack_flag <= mt_ack_flag;
    up_syn <= mt_syn;
    up_now <= mt_now;
    up_stamp <= mt_stamp;
    up_bset <= mt_bset;
    up_btag <= mt_btag;
    up_fset <= mt_fset;
    up_ftag <= mt_ftag;
    up_bhit <= bearer_hit;
    up_bway <= bearer_way;
    up_bsame <= bearer_same;
    up_bentry <= bearer_entry;
    up_fhit <= flow_hit & mt_tcp_valid;
    up_fway <= flow_way;
    up_fsame <= flow_same;
    up_fentry <= flow_entry;
  end

  // Bearer allocation counter
  // A new bearer takes its epoch from here. Only allocations move it, never a
  // gap, and it lives in UP, so back-to-back allocations count in arrival
  // order like the rest of the bearer state. It steps by 85 rather than 1,
  // because a gap steps a bearer's epoch by 1: with equal steps, a bearer
  // evicted after two gaps and allocated again two allocations later would
  // draw the epoch that its flow still holds.
  localparam logic [7:0] ALLOCATION_STEP = 8'd85;

  logic [7:0] allocation_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocation_epoch <= 8'd0;
    end else if (up_bwrite & ~up_bhit) begin
      allocation_epoch <= allocation_epoch + ALLOCATION_STEP;
    end
  end

  logic [63:0]  bearer_new;
  logic [7:0]   bearer_epoch;
  logic [7:0]   bearer_old_epoch;
  logic         bearer_behind;
  logic         bearer_in_order;
  logic         bearer_gap;
  logic [15:0]  bearer_gap_size;
  logic [127:0] flow_new;
  logic         flow_hole;
  logic         flow_retransmit;
  logic         flow_epoch_match;
  logic [15:0]  flow_hole_size;

  tla_lane_bearer_update u_bearer_update (
    .readout          (up_readout),
    .hit              (up_bhit),
    .same_as_prev     (up_bsame),
    .stored_entry     (up_bentry),
    .prev_entry       (cl_bentry),
    .tag              (up_btag),
    .gtp_s            (up_gtp_s),
    .gtp_seq          (up_gtp_seq),
    .gtp_next         (up_gtp_next),
    .now              (up_now),
    .allocation_epoch (allocation_epoch),
    .entry            (bearer_new),
    .epoch            (bearer_epoch),
    .old_epoch        (bearer_old_epoch),
    .behind           (bearer_behind),
    .in_order         (bearer_in_order),
    .gap              (bearer_gap),
    .gap_size         (bearer_gap_size)
  );

  tla_lane_flow_update u_flow_update (
    .readout          (up_readout),
    .hit              (up_fhit),
    .same_as_prev     (up_fsame),
    .stored_entry     (up_fentry),
    .prev_entry       (cl_fentry),
    .tag              (up_ftag),
    .tcp_seq          (up_tcp_seq),
    .tcp_ack          (up_tcp_ack),
    .seg_end          (up_seg_end),
    .seg_end_low      (up_seg_end_low),
    .length           (up_length),
    .length_zero      (up_length_zero),
    .pure_ack         (up_pure_ack),
    .ack_flag         (up_ack_flag),
    .syn              (up_syn),
    .now              (up_now),
    .bearer_behind    (bearer_behind),
    .bearer_epoch     (bearer_epoch),
    .bearer_old_epoch (bearer_old_epoch),
    .entry            (flow_new),
    .hole             (flow_hole),
    .retransmit       (flow_retransmit),
    .epoch_match      (flow_epoch_match),
    .hole_size        (flow_hole_size)
  );

  // CL stage
  logic [31:0] cl_teid;
  logic        cl_dir;
  logic [9:0]  cl_stamp;
  logic        cl_gap;
  logic [15:0] cl_gap_size;
  logic        cl_in_order;
  logic        cl_hole;
  logic [15:0] cl_hole_size;
  logic        cl_epoch_match;
  logic        cl_retransmit;
  logic [15:0] cl_length_sat;

  always_ff @(posedge cl_clk) begin
    cl_readout <= up_readout;
    cl_teid <= up_teid;
    cl_dir <= up_dir;
    cl_tcp_valid <= up_tcp_valid;
    cl_now <= up_now;
    cl_stamp <= up_stamp;
    cl_bset <= up_bset;
    cl_btag <= up_btag;
    cl_fset <= up_fset;
    cl_ftag <= up_ftag;
    cl_bway <= up_bway;
    cl_fway <= up_fway;
    cl_bentry <= bearer_new;
    cl_fentry <= flow_new;
    cl_gap <= bearer_gap;
    cl_gap_size <= bearer_gap_size;
    cl_in_order <= bearer_in_order;
    cl_hole <= flow_hole;
    cl_hole_size <= flow_hole_size;
    cl_epoch_match <= flow_epoch_match;
    cl_retransmit <= flow_retransmit;
    cl_length_sat <= up_length_sat;
  end

  logic [3:0]  class_enable;
  logic        hole_loss;
  logic [2:0]  loss_class;
  logic [15:0] loss_size;
  logic        loss_event;

  always_ff @(posedge clk) begin
    class_enable <= cfg_class_en;
  end

  // First class that applies
  assign hole_loss = cl_in_order & cl_hole & cl_epoch_match;

  always_comb begin
    if (cl_gap) begin
      loss_class = 3'd1;
      loss_size = cl_gap_size;
    end else if (hole_loss) begin
      loss_class = cl_dir ? 3'd3 : 3'd2;
      loss_size = cl_hole_size;
    end else if (cl_retransmit) begin
      loss_class = 3'd4;
      loss_size = cl_length_sat;
    end else begin
      loss_class = 3'd0;
      loss_size = cl_length_sat;
    end
  end

  assign loss_event = (cl_gap & class_enable[0])
                    | (~cl_gap & hole_loss & ~cl_dir & class_enable[1])
                    | (~cl_gap & hole_loss & cl_dir & class_enable[2])
                    | (~cl_gap & ~hole_loss & cl_retransmit & class_enable[3]);

  // EM stage
  logic        em_table;
  logic        em_event;
  logic [63:0] em_record;

  always_ff @(posedge em_clk) begin
    em_readout <= cl_readout;
    em_table <= cl_teid[0];
    em_event <= loss_event;
    em_record <= {cl_stamp, loss_size, cl_teid, 2'b00, cl_dir, loss_class};
    em_tcp_valid <= cl_tcp_valid;
    em_now <= cl_now;
    em_bset <= cl_bset;
    em_btag <= cl_btag;
    em_fset <= cl_fset;
    em_ftag <= cl_ftag;
    em_bway <= cl_bway;
    em_fway <= cl_fway;
    em_bentry <= cl_bentry;
    em_fentry <= cl_fentry;
  end

  // WB registers, read by MT only
  always_ff @(posedge wb_clk) begin
    wb_readout <= em_readout;
    wb_tcp_valid <= em_tcp_valid;
    wb_bway <= em_bway;
    wb_fway <= em_fway;
    wb_bentry <= em_bentry;
    wb_fentry <= em_fentry;
  end

  logic record_push;
  logic record_pop;
  logic retire;

  assign record_push = em_valid & em_event;
  assign retire = em_valid & ~em_readout & ~em_event;

  tla_lane_record_fifo u_record_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (record_push),
    .push_data (em_record),
    .rec_ready (rec_ready),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .pop       (record_pop)
  );

  // Initialization and credits
  // The 16 credits leave two per cycle once every row holds a zero entry.
  // The first request sent on them retires after these eight cycles, so no
  // retire or pop credit is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_row <= 7'd0;
      grant_left <= 4'd8;
      req_credit <= 2'd0;
    end else begin
      if (init_busy) begin
        init_row <= init_row + 7'd1;
        init_busy <= init_row != 7'd127;
      end else if (grant_left != 4'd0) begin
        grant_left <= grant_left - 4'd1;
      end

      if (init_busy) begin
        req_credit <= 2'd0;
      end else if (grant_left != 4'd0) begin
        req_credit <= 2'd2;
      end else begin
        req_credit <= {retire & record_pop, retire ^ record_pop};
      end
    end
  end

  // Readout beats
  logic rdo_first;
  logic rdo_second;
  logic rdo_clk;

  assign rdo_first = cl_valid & cl_readout;
  assign rdo_second = em_valid & em_readout & em_table;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdo_valid <= 1'b0;
    end else begin
      rdo_valid <= rdo_first | rdo_second;
    end
  end

  tla_clock_gate u_rdo_gate (.clk(clk), .enable(rdo_first | rdo_second), .test_enable(scan_en), .gated_clk(rdo_clk));

  always_ff @(posedge rdo_clk) begin
    if (rdo_first) begin
      rdo_data <= cl_teid[0] ? cl_fentry[63:0] : cl_bentry;
    end else begin
      rdo_data <= em_fentry[127:64];
    end
  end

endmodule
