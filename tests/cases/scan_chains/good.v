module scan_leaf (clk, scan_en, d, q, scan_in, scan_out);
 input clk;
 input scan_en;
 input d;
 output q;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire si0, q0, q0_n, q0_p, q1, q1_l, q2, q3, q4, d3;

 BUFx2_ASAP7_75t_R in_buffer (.A(scan_in[0]), .Y(si0));
 SDFHx1_ASAP7_75t_R \u_core.state_q[0]  (.CLK(clk), .D(d), .SE(scan_en), .SI(si0), .QN(q0));
 INVx1_ASAP7_75t_R hold_first (.A(q0), .Y(q0_n));
 INVx1_ASAP7_75t_R hold_second (.A(q0_n), .Y(q0_p));
 SDFHx1_ASAP7_75t_R \u_core.state_q[1]  (.CLK(clk), .D(q0), .SE(scan_en), .SI(q0_p), .QN(q1));
 DLLx1_ASAP7_75t_R lockup (.CLK(clk), .D(q1), .Q(q1_l));
 SDFHx1_ASAP7_75t_R \u_core.state_q[2]  (.CLK(clk), .D(q1), .SE(scan_en), .SI(q1_l), .QN(q2));
 BUFx2_ASAP7_75t_R out_buffer (.A(q2), .Y(scan_out[0]));

 AND2x2_ASAP7_75t_R next (.A(q0), .B(q1), .Y(d3));
 SDFHx1_ASAP7_75t_R \u_core.count_q[0]  (.CLK(clk), .D(d3), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
 SDFHx1_ASAP7_75t_R \u_core.count_q[1]  (.CLK(clk), .D(q3), .SE(scan_en), .SI(q3), .QN(q4));
 INVx1_ASAP7_75t_R out_inverter (.A(q4), .Y(scan_out[1]));
 NAND2xp5_ASAP7_75t_R result (.A(q2), .B(q4), .Y(q));
endmodule

module scan_pair (clk, scan_en, d, q, scan_in, scan_out);
 input clk;
 input scan_en;
 input d;
 output q;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire leaf_q, left0, left1, p0, g0, g1;

 scan_leaf u_left (.clk(clk), .scan_en(scan_en), .d(d), .q(leaf_q),
    .scan_in({scan_in[1],
    scan_in[0]}),
    .scan_out({scan_out[1],
    left0}));
 SDFHx1_ASAP7_75t_R after_left (.CLK(clk), .D(leaf_q), .SE(scan_en), .SI(left0), .QN(p0));
 INVx1_ASAP7_75t_R out_inverter (.A(p0), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R own_first (.CLK(clk), .D(p0), .SE(scan_en), .SI(scan_in[2]), .QN(g0));
 SDFHx1_ASAP7_75t_R own_second (.CLK(clk), .D(g0), .SE(scan_en), .SI(g0), .QN(g1));
 BUFx2_ASAP7_75t_R out_buffer (.A(g1), .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R result (.A(g1), .Y(q));
endmodule
