// Crossbar output for one lane. A round-robin arbiter picks among the four
// ingress heads that target this lane and a pending readout, and the winner is
// registered onto req_valid and req_data. A descriptor is only sent against a
// credit, and the lane returns its 16 credits after initialization. The lane's
// readout beats, reset and class enables are registered here, beside its pins.
// The hierarchy is kept to stop synthesis from merging the four copies of the
// lane's reset and class enable registers, which needs read_slang with
// --best-effort-hierarchy.
(* keep_hierarchy *)
module tla_xbar (
  input  logic            clk,
  input  logic            rst_n,
  output logic            lane_rst_n,
  input  logic [3:0]      class_en,
  output logic [3:0]      lane_class_en,
  input  logic [3:0]      head_request,
  input  logic [3:0][191:0] head_data,
  output logic [3:0]      head_grant,
  input  logic            rdo_issue,
  input  logic [13:0]     rdo_select,
  output logic            req_valid,
  output logic [192:0]    req_data,
  input  logic [1:0]      req_credit,
  input  logic            lane_rdo_valid,
  input  logic [63:0]     lane_rdo_data,
  output logic            rdo_valid,
  output logic [63:0]     rdo_data,
  output logic [4:0]      credits,
  output logic            initialized
);

  localparam logic [4:0] CREDIT_LIMIT = 5'd16;

  logic         readout_pending;
  logic [13:0]  readout_select;
  logic [4:0]   eligible;
  logic [4:0]   grant;
  logic [4:0]   priority_mask;
  logic [4:0]   ahead [5];
  logic         credit_available;
  logic [192:0] grant_data;
  logic         descriptor_sent;
  logic [5:0]   credit_returned;
  logic [5:0]   credit_sum;

  // Arbitration. priority_mask holds the requesters after the last winner,
  // and ahead[i] lists those that win over requester i. Both come from
  // registers, so only the request bits and one AND-OR level remain in the
  // grant path.
  assign eligible = {readout_pending, head_request & {4{credit_available}}};

  for (genvar index = 0; index < 5; index++) begin : g_grant
    for (genvar other = 0; other < 5; other++) begin : g_ahead
      if (other < index) begin : g_lower
        assign ahead[index][other] = priority_mask[other] || !priority_mask[index];
      end else if (other > index) begin : g_higher
        assign ahead[index][other] = priority_mask[other] && !priority_mask[index];
      end else begin : g_self
        assign ahead[index][other] = 1'b0;
      end
    end
    assign grant[index] = eligible[index] && (eligible & ahead[index]) == 5'd0;
  end

  assign head_grant = grant[3:0];
  assign descriptor_sent = |grant[3:0];

  always_comb begin
    grant_data = '0;
    grant_data[192] = grant[4];
    if (grant[4])
      grant_data[13:0] = readout_select;
    for (int link = 0; link < 4; link++) begin
      if (grant[link])
        grant_data[191:0] = grant_data[191:0] | head_data[link];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      priority_mask <= '0;
    else if (grant != 5'd0)
      priority_mask <= ~((grant << 1) - 5'd1);
  end

  // Request register
  always_ff @(posedge clk) begin
    if (!rst_n)
      req_valid <= 1'b0;
    else
      req_valid <= grant != 5'd0;
  end

  always_ff @(posedge clk) begin
    req_data <= grant_data;
  end

  // Readout request
  always_ff @(posedge clk) begin
    if (!rst_n)
      readout_pending <= 1'b0;
    else if (rdo_issue)
      readout_pending <= 1'b1;
    else if (grant[4])
      readout_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rdo_issue)
      readout_select <= rdo_select;
  end

  // Credits
  assign credit_returned = {1'b0, credits} + {4'd0, req_credit};
  assign credit_sum = descriptor_sent ? credit_returned - 6'd1 : credit_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
      credit_available <= 1'b0;
      initialized <= 1'b0;
    end else begin
      credits <= credit_sum[4:0];
      credit_available <= credit_sum != 6'd0;
      if (credits == CREDIT_LIMIT)
        initialized <= 1'b1;
    end
  end

  // Readout return
  always_ff @(posedge clk) begin
    if (!rst_n)
      rdo_valid <= 1'b0;
    else
      rdo_valid <= lane_rdo_valid;
  end

  always_ff @(posedge clk) begin
    rdo_data <= lane_rdo_data;
  end

  // Lane reset and class enables
  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
    lane_class_en <= class_en;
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
      assert (!credit_sum[5])
        else $error("credit counter below 0");
      assert (credit_sum <= {1'b0, CREDIT_LIMIT})
        else $error("credit counter above 16");
      assert (!(rdo_issue && readout_pending))
        else $error("second readout while one is pending");
    end
  end

endmodule
