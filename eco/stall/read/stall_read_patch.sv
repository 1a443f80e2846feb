// Words 28 to 31 of the clk-side read multiplexer, added at the response
// bank's D pins. Every 1.0 word reads 0 there for these addresses, so the
// stall count is ORed onto the old data. The inputs are register outputs
// (QN, so inverted) and the nets at two D pins of the routed top.
module stall_read_patch (
  input  logic [31:0]      old_data,
  input  logic             finish_error,
  input  logic             access_write_n,
  input  logic [4:2]       access_word_n,
  input  logic [1:0]       select_n,
  input  logic [3:0][31:0] count_n,
  output logic [31:0]      new_data
);

  logic        stall_word;
  logic [1:0]  link;
  logic [31:0] count;

  assign stall_word = !finish_error && access_write_n && access_word_n == 3'b000;
  assign link = ~select_n;
  assign count = ~count_n[link];
  assign new_data = old_data | (stall_word ? count : 32'd0);

endmodule
