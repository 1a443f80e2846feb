// Record FIFO of the lane, 16 entries, with a registered head
module tla_lane_record_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        rec_ready,
  output logic        rec_valid,
  output logic [63:0] rec_data,
  output logic        pop
);

  logic [63:0]       slot [16];
  logic [15:0]       slot_clk;
  logic [3:0]        write_ptr;
  logic [3:0]        read_ptr;
  logic [3:0]        read_next;
  logic [4:0]        count;
  logic [4:0]        count_pushed;
  logic              several;
  logic              head_clk;

  // Storage
  for (genvar i = 0; i < 16; i++) begin : g_slot
    tla_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_ptr == i[3:0])),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    logic [63:0] record;

    always_ff @(posedge slot_clk[i]) begin
      record <= push_data;
    end

    assign slot[i] = record;
  end

  // Pointers
  // rec_ready only selects between precomputed values, because it arrives
  // late from the top.
  assign pop = rec_valid & rec_ready;
  assign several = count > 5'd1;
  assign read_next = read_ptr + 4'd1;
  assign count_pushed = count + {4'd0, push};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 4'd0;
      read_ptr <= 4'd0;
      count <= 5'd0;
      rec_valid <= 1'b0;
    end else begin
      write_ptr <= write_ptr + {3'd0, push};
      read_ptr <= pop ? read_next : read_ptr;
      count <= pop ? count_pushed - 5'd1 : count_pushed;
      rec_valid <= push | several | (rec_valid & ~rec_ready);
    end
  end

  // Head register
  // The head is reloaded in the cycle of a pop, so the top sees one record
  // per clock with a registered valid.
  tla_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (~rec_valid | rec_ready),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    rec_data <= several ? slot[read_next] : push_data;
  end

endmodule
