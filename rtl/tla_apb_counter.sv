// 32-bit counter, split in halves to keep the carry short
module tla_apb_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        increment,
  output logic [31:0] value
);

  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;

  // low_full tracks low == 0xFFFF from the current value, so the upper half
  // never waits on the lower half's adder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low <= '0;
      high <= '0;
      low_full <= 1'b0;
    end else if (increment) begin
      low <= low + 16'd1;
      low_full <= low == 16'hFFFE;
      if (low_full)
        high <= high + 16'd1;
    end
  end

  assign value = {high, low};

endmodule
