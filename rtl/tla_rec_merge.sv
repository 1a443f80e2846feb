// Record merge. Each lane's records enter a two-entry skid whose rec_ready is
// registered, and a round-robin arbiter forwards one skid head per cycle to
// the event buffer while the buffer's registered ready is high. The lane field
// of a record is filled in as it enters the skid.
module tla_rec_merge (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      rec_valid,
  output logic [3:0]      rec_ready,
  input  logic [3:0][63:0] rec_data,
  output logic            out_valid,
  output logic [63:0]     out_data,
  input  logic            out_ready
);

  logic [3:0]       head_valid;
  logic [3:0][63:0] head_data;
  logic [3:0]       masked;
  logic [3:0]       grant;
  logic [3:0]       priority_mask;

  // Per-lane skid
  // Checks start once a reset has been seen, because a random power-up
  // state can break them before the reset has acted
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [63:0] entry_data [2];
    logic [1:0]  entry_clk;
    logic        read_pointer;
    logic        write_pointer;
    logic [1:0]  count;
    logic [1:0]  count_next;
    logic        push;
    logic        pop;

    assign push = rec_valid[lane] && rec_ready[lane];
    assign pop = grant[lane];
    assign count_next = count + {1'b0, push} - {1'b0, pop};

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      tla_clock_gate u_gate (
        .clk         (clk),
        .enable      (push && write_pointer == 1'(entry)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[entry])
      );

      logic [63:0] data;

      always_ff @(posedge entry_clk[entry]) begin
        data <= {rec_data[lane][63:6], 2'(lane), rec_data[lane][3:0]};
      end

      assign entry_data[entry] = data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer <= 1'b0;
        write_pointer <= 1'b0;
        count <= 2'd0;
        rec_ready[lane] <= 1'b0;
      end else begin
        if (push)
          write_pointer <= !write_pointer;
        if (pop)
          read_pointer <= !read_pointer;
        count <= count_next;
        rec_ready[lane] <= count_next <= 2'd1;
      end
    end

    assign head_valid[lane] = count != 2'd0;
    assign head_data[lane] = entry_data[read_pointer];

    always_ff @(posedge clk) begin
      if (rst_n && checks_armed) begin
        assert (count_next <= 2'd2)
          else $error("push into a full record skid");
      end
    end
  end

  // Round-robin 4:1
  assign masked = head_valid & priority_mask;
  assign grant = !out_ready ? 4'd0
               : (masked != 4'd0) ? (masked & (~masked + 4'd1))
               : (head_valid & (~head_valid + 4'd1));

  always_ff @(posedge clk) begin
    if (!rst_n)
      priority_mask <= '0;
    else if (grant != 4'd0)
      priority_mask <= ~((grant << 1) - 4'd1);
  end

  assign out_valid = out_ready && head_valid != 4'd0;

  always_comb begin
    out_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (grant[lane])
        out_data = out_data | head_data[lane];
    end
  end

endmodule
