// Stand-in lane over both budgets (hold buffers at 10% of area, three SLVT cells of eleven) with an off-list inverter
module tla_lane (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;

 wire [3:0] q;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire d1;
 wire d2;
 wire slew;

 TAPCELL_ASAP7_75t_R tap_0 ();
 SDFHx1_ASAP7_75t_R flop_0 (.QN(q[0]), .D(a), .SE(1'b0), .SI(1'b0), .CLK(clk));
 SDFHx1_ASAP7_75t_R flop_1 (.QN(q[1]), .D(b), .SE(1'b0), .SI(1'b0), .CLK(clk));
 NAND2x1_ASAP7_75t_SL nand_0 (.A(q[0]), .B(q[1]), .Y(n1));
 NAND2x1_ASAP7_75t_SL nand_1 (.A(n1), .B(q[1]), .Y(n2));
 INVx2_ASAP7_75t_SL inv_0 (.A(n2), .Y(n3));
 INVxp33_ASAP7_75t_R inv_1 (.A(n3), .Y(n4));
 HB4xp67_ASAP7_75t_R hold1 (.A(n4), .Y(d1));
 HB4xp67_ASAP7_75t_R hold2 (.A(d1), .Y(d2));
 HB1xp67_ASAP7_75t_R load_slew1 (.A(d2), .Y(slew));
 SDFHx1_ASAP7_75t_R flop_2 (.QN(q[2]), .D(slew), .SE(1'b0), .SI(1'b0), .CLK(clk));
 SDFHx1_ASAP7_75t_R flop_3 (.QN(q[3]), .D(q[2]), .SE(1'b0), .SI(1'b0), .CLK(clk));
 assign y = q[3];

endmodule
