// Link ingress. A descriptor accepted at the port lands in the port register,
// and the TEID mix picks its lane. While the skid is empty the crossbars take
// the port register directly. Otherwise the port register drains into the skid
// and the oldest skid entry is offered. desc_ready comes from a register and is
// only raised when the port register is certain to be free at the next edge.
module tla_ingress #(
  parameter int SKID_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [191:0] desc_data,
  output logic [3:0]   head_request,
  output logic [191:0] head_data,
  input  logic         head_grant,
  output logic         accepted,
  output logic         stalled
);

  localparam int POINTER_WIDTH = (SKID_DEPTH > 1) ? $clog2(SKID_DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(SKID_DEPTH + 1);
  localparam logic [COUNT_WIDTH-1:0] FULL = COUNT_WIDTH'(SKID_DEPTH);
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(SKID_DEPTH - 1);

  // Only key[1:0] is used here, because the lane recomputes the whole key
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] steer_lane(input logic [31:0] teid);
    logic [31:0] k1;
    logic [31:0] k2;
    logic [31:0] key;
    k1 = teid ^ (teid >> 16);
    k2 = k1 ^ (k1 << 8);
    key = k2 ^ (k2 >> 4);
    return key[1:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
    return (pointer == LAST) ? '0 : pointer + 1'b1;
  endfunction

  logic                     ready;
  logic                     port_valid;
  logic [191:0]             port_data;
  logic [1:0]               port_lane;

  logic [193:0]             entry_data [SKID_DEPTH];
  logic [1:0]               entry_lane [SKID_DEPTH];
  logic [SKID_DEPTH-1:0]    entry_clk;
  logic                     port_clk;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     head_from_port;

  logic                     port_taken [2];
  logic                     skid_pop [2];
  logic                     skid_push [2];
  logic [COUNT_WIDTH-1:0]   count_next [2];
  logic [POINTER_WIDTH-1:0] read_pointer_next [2];
  logic [POINTER_WIDTH-1:0] write_pointer_next [2];
  logic                     port_valid_next [2];
  logic [3:0]               head_request_next [2];
  logic                     ready_next [2];
  logic [1:0]               head_lane [2];
  logic [1:0]               desc_lane;
  logic [1:0]               next_lane;

  assign desc_lane = steer_lane(desc_data[31:0]);
  assign next_lane = ready ? desc_lane : port_lane;

  // Both outcomes of a clock step are computed ahead, one for each value of
  // the grant, and the grant only indexes them, because it arrives late from
  // the crossbars
  always_comb begin
    for (int granted = 0; granted < 2; granted++) begin
      port_taken[granted] = granted == 1 && head_from_port;
      skid_pop[granted] = granted == 1 && !head_from_port;
      skid_push[granted] = port_valid && !port_taken[granted] && (count != FULL || skid_pop[granted]);
      count_next[granted] = count + COUNT_WIDTH'(skid_push[granted]) - COUNT_WIDTH'(skid_pop[granted]);
      read_pointer_next[granted] = skid_pop[granted] ? advance(read_pointer) : read_pointer;
      write_pointer_next[granted] = skid_push[granted] ? advance(write_pointer) : write_pointer;

      // A held descriptor stays in the port register only while ready is low
      port_valid_next[granted] = ready ? desc_valid : (port_valid && !port_taken[granted] && !skid_push[granted]);

      // The next head is the port register, or the oldest entry after this
      // edge, which may be the one written now
      if (skid_push[granted] && write_pointer == read_pointer_next[granted])
        head_lane[granted] = port_lane;
      else
        head_lane[granted] = entry_lane[read_pointer_next[granted]];
      if (count_next[granted] == '0)
        head_request_next[granted] = port_valid_next[granted] ? (4'b0001 << next_lane) : 4'b0000;
      else
        head_request_next[granted] = 4'b0001 << head_lane[granted];

      ready_next[granted] = enable && (count_next[granted] != FULL || !port_valid_next[granted]);
    end
  end

  // The port also takes the synchronized reset, because the ready register
  // only clears at the first edge of a reset, and a descriptor accepted at
  // that edge would be lost
  assign desc_ready = ready && rst_n;

  // Port register, with the lane steered on the way in. It is clock gated so
  // that the ready flop drives a single gate, not 194 enables.
  tla_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (ready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= desc_data;
    port_lane <= desc_lane;
  end

  // Head selection
  assign head_from_port = (count == '0);
  assign head_data = head_from_port ? port_data : entry_data[read_pointer][191:0];

  // Skid entries
  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_entry
    tla_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_push[head_grant] && write_pointer == POINTER_WIDTH'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [193:0] data;

    always_ff @(posedge entry_clk[entry]) begin
      data <= {port_lane, port_data};
    end

    assign entry_data[entry] = data;
    assign entry_lane[entry] = data[193:192];
  end

  // Registered state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      port_valid <= 1'b0;
      head_request <= '0;
      ready <= 1'b0;
      accepted <= 1'b0;
      stalled <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next[head_grant];
      write_pointer <= write_pointer_next[head_grant];
      count <= count_next[head_grant];
      port_valid <= port_valid_next[head_grant];
      head_request <= head_request_next[head_grant];
      ready <= ready_next[head_grant];
      accepted <= desc_valid && ready;
      stalled <= desc_valid && !ready;
    end
  end

  // Checks start once a reset has been seen, because a random power-up
  // state can break them before the reset has acted
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  // Rules
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(skid_push[head_grant] && count == FULL && !skid_pop[head_grant]))
        else $error("push into a full skid");
      assert (!(ready && port_valid && !port_taken[head_grant] && !skid_push[head_grant]))
        else $error("port register overwritten");
      assert (!(head_grant && head_request == 4'b0000))
        else $error("grant without a head");
      assert (head_request == (head_from_port ? (port_valid ? (4'b0001 << port_lane) : 4'b0000) : (4'b0001 << entry_lane[read_pointer])))
        else $error("head request out of step");
    end
  end

endmodule
