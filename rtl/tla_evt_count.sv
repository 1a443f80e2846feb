// Event counters per class, read one at a time through the south channel
module tla_evt_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        evt_valid,
  input  logic        evt_ready,
  input  logic [2:0]  evt_class,
  input  logic [1:0]  select,
  output logic [31:0] value
);

  logic             taken;
  logic [2:0]       taken_class;
  logic [3:0][31:0] count;
  logic [1:0]       select_q;

  // Transfers are counted a cycle late to keep evt_ready off the adders
  always_ff @(posedge clk) begin
    if (!rst_n)
      taken <= 1'b0;
    else
      taken <= evt_valid && evt_ready;
  end

  always_ff @(posedge clk) begin
    taken_class <= evt_class;
  end

  for (genvar index = 0; index < 4; index++) begin : g_count
    tla_apb_counter u_count (
      .clk       (clk),
      .rst_n     (rst_n),
      .increment (taken && taken_class == 3'(index + 1)),
      .value     (count[index])
    );
  end

  // Selected count, registered at this end of the channel
  always_ff @(posedge clk) begin
    select_q <= select;
    value <= count[select_q];
  end

endmodule
