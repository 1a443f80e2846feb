// Not a readable netlist: the instance has lost the parentheses around its pins
module cells_unreadable (
  input  wire a,
  output wire y
);

  BUFx2_ASAP7_75t_R u_buffer .A(a), .Y(y);

endmodule
