// Stand-in lane with one good chain and three broken ones (a skipped flop, an extra inverter, a gate without test enable)
module tla_lane (clk, rst_n, req_valid, req_data, req_credit, rdo_valid, rdo_data,
    rec_valid, rec_ready, rec_data, cfg_class_en, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input req_valid;
 input [192:0] req_data;
 output [1:0] req_credit;
 output rdo_valid;
 output [63:0] rdo_data;
 output rec_valid;
 input rec_ready;
 output [63:0] rec_data;
 input [3:0] cfg_class_en;
 input scan_en;
 input test_mode;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire low;
 wire gated_clk;
 wire c0_q1, c0_q2, c0_q3, c0_q4, c0_q5, c0_q6;
 wire c1_q1, c1_q2, c1_q3, c1_q4, c1_q5, c1_q6;
 wire c2_q1, c2_q2, c2_q3, c2_q4, c2_q5, c2_q6;
 wire c3_q1, c3_q2, c3_q3, c3_q4, c3_q5, c3_q6;
 wire c2_inverted;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 ICGx2_ASAP7_75t_R chain3_gate (.GCLK(gated_clk), .ENA(low), .SE(low), .CLK(clk));

 SDFHx1_ASAP7_75t_R chain0_flop1 (.QN(c0_q1), .D(low), .SE(scan_en), .SI(scan_in[0]), .CLK(clk));
 SDFHx1_ASAP7_75t_R chain0_flop2 (.QN(c0_q2), .D(low), .SE(scan_en), .SI(c0_q1), .CLK(clk));
 SDFHx1_ASAP7_75t_R chain0_flop3 (.QN(c0_q3), .D(low), .SE(scan_en), .SI(c0_q2), .CLK(clk));
 SDFHx1_ASAP7_75t_R chain0_flop4 (.QN(c0_q4), .D(low), .SE(scan_en), .SI(c0_q3), .CLK(clk));
 SDFHx1_ASAP7_75t_R chain0_flop5 (.QN(c0_q5), .D(low), .SE(scan_en), .SI(c0_q4), .CLK(clk));
 SDFHx1_ASAP7_75t_R chain0_flop6 (.QN(c0_q6), .D(low), .SE(scan_en), .SI(c0_q5), .CLK(clk));
 AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(scan_en), .B(c0_q6), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R chain1_flop1 (.QN(c1_q1), .D(low), .SE(scan_en), .SI(scan_in[1]), .CLK(clk));
 SDFHx1_ASAP7_75t_R chain1_flop2 (.QN(c1_q2), .D(low), .SE(scan_en), .SI(c1_q1), .CLK(clk));
 SDFHx1_ASAP7_75t_R chain1_flop3 (.QN(c1_q3), .D(low), .SE(scan_en), .SI(c1_q2), .CLK(clk));
 SDFHx1_ASAP7_75t_R chain1_flop5 (.QN(c1_q5), .D(low), .SE(scan_en), .SI(c1_q3), .CLK(clk));
 SDFHx1_ASAP7_75t_R chain1_flop6 (.QN(c1_q6), .D(low), .SE(scan_en), .SI(c1_q5), .CLK(clk));
 AND2x2_ASAP7_75t_R scan_out_gate_1 (.A(scan_en), .B(c1_q6), .Y(scan_out[1]));

 SDFHx1_ASAP7_75t_R chain2_flop1 (.QN(c2_q1), .D(low), .SE(scan_en), .SI(scan_in[2]), .CLK(clk));
 SDFHx1_ASAP7_75t_R chain2_flop2 (.QN(c2_q2), .D(low), .SE(scan_en), .SI(c2_q1), .CLK(clk));
 SDFHx1_ASAP7_75t_R chain2_flop3 (.QN(c2_q3), .D(low), .SE(scan_en), .SI(c2_q2), .CLK(clk));
 INVx1_ASAP7_75t_R chain2_inverter (.A(c2_q3), .Y(c2_inverted));
 SDFHx1_ASAP7_75t_R chain2_flop4 (.QN(c2_q4), .D(low), .SE(scan_en), .SI(c2_inverted), .CLK(clk));
 SDFHx1_ASAP7_75t_R chain2_flop5 (.QN(c2_q5), .D(low), .SE(scan_en), .SI(c2_q4), .CLK(clk));
 SDFHx1_ASAP7_75t_R chain2_flop6 (.QN(c2_q6), .D(low), .SE(scan_en), .SI(c2_q5), .CLK(clk));
 AND2x2_ASAP7_75t_R scan_out_gate_2 (.A(scan_en), .B(c2_q6), .Y(scan_out[2]));

 SDFHx1_ASAP7_75t_R chain3_flop1 (.QN(c3_q1), .D(low), .SE(scan_en), .SI(scan_in[3]), .CLK(gated_clk));
 SDFHx1_ASAP7_75t_R chain3_flop2 (.QN(c3_q2), .D(low), .SE(scan_en), .SI(c3_q1), .CLK(gated_clk));
 SDFHx1_ASAP7_75t_R chain3_flop3 (.QN(c3_q3), .D(low), .SE(scan_en), .SI(c3_q2), .CLK(gated_clk));
 SDFHx1_ASAP7_75t_R chain3_flop4 (.QN(c3_q4), .D(low), .SE(scan_en), .SI(c3_q3), .CLK(gated_clk));
 SDFHx1_ASAP7_75t_R chain3_flop5 (.QN(c3_q5), .D(low), .SE(scan_en), .SI(c3_q4), .CLK(gated_clk));
 SDFHx1_ASAP7_75t_R chain3_flop6 (.QN(c3_q6), .D(low), .SE(scan_en), .SI(c3_q5), .CLK(gated_clk));
 AND2x2_ASAP7_75t_R scan_out_gate_3 (.A(scan_en), .B(c3_q6), .Y(scan_out[3]));

endmodule
