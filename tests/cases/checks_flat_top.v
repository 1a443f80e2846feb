// Stand-in top with two lanes in series for the flat timing self-test
module tla_top (clk, in, out);
 input clk;
 input in;
 output out;

 wire launch_q;
 wire lane0_y;
 wire lane1_y;

 DFFHQNx2_ASAP7_75t_R launch (.QN(launch_q), .D(in), .CLK(clk));
 tla_lane u_lane0 (.clk(clk), .a(launch_q), .y(lane0_y));
 tla_lane u_lane1 (.clk(clk), .a(lane0_y), .y(lane1_y));
 DFFHQNx2_ASAP7_75t_R capture (.QN(out), .D(lane1_y), .CLK(clk));

endmodule
