// Stand-in lane whose record register is clock gated by its write strobe alone, so reset never reaches it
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

  logic [3:0] init_count;
  logic       record_clk;

  // Credits, eight cycles of two after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= 4'd0;
      req_credit <= 2'd0;
    end else if (init_count != 4'd8) begin
      init_count <= init_count + 4'd1;
      req_credit <= 2'd2;
    end else begin
      req_credit <= {1'b0, req_valid & ~req_data[192]};
    end
  end

  // Record register
  tla_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_data <= '0;
    end else begin
      rec_valid <= ~req_data[192];
      rec_data <= req_data[63:0];
    end
  end

  assign rdo_valid = 1'b0;
  assign rdo_data = '0;
  assign scan_out = '0;

endmodule
