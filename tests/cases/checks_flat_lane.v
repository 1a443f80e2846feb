// Stand-in lane for the flat timing self-test
module tla_lane (clk, a, y);
 input clk;
 input a;
 output y;

 wire q;
 wire n;

 DFFHQNx2_ASAP7_75t_R flop (.QN(q), .D(a), .CLK(clk));
 INVx2_ASAP7_75t_R inverter (.A(q), .Y(n));
 BUFx2_ASAP7_75t_R buffer (.A(n), .Y(y));

endmodule
