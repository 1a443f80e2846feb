// Two off-list cells (a three-high AOI and a half-drive inverter) among allowed ones
module cells_offlist (
  input  wire clk,
  input  wire a,
  input  wire b,
  input  wire c,
  input  wire d,
  output wire y
);

  wire n1;
  wire n2;
  wire n3;

  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  AOI211x1_ASAP7_75t_R u_aoi (.A1(n1), .A2(c), .B(d), .C(a), .Y(n2));
  INVxp33_ASAP7_75t_R u_inv (.A(n2), .Y(n3));
  DFFHQNx2_ASAP7_75t_R u_flop (.CLK(clk), .D(n3), .QN(y));

endmodule
