module spare_taken_case (clk, a, b, q);
 input clk;
 input a;
 input b;
 output q;

 wire tie0, a_n, gated, open0, open1, open2;

 TIELOx1_ASAP7_75t_R spare_tie_0_0 (.L(tie0));
 INVx2_ASAP7_75t_L spare_case_0_0 (.A(a), .Y(a_n));
 OA22x2_ASAP7_75t_L spare_case_0_1 (.A1(a_n), .A2(b), .B1(b), .B2(tie0), .Y(gated));
 NAND2x1_ASAP7_75t_L spare_case_0_2 (.A(tie0), .B(tie0), .Y(open0));
 BUFx2_ASAP7_75t_L spare_case_0_3 (.A(tie0), .Y(open1));
 SDFHx1_ASAP7_75t_R spare_case_0_4 (.CLK(tie0), .D(tie0), .SE(tie0), .SI(tie0), .QN(open2));
 DFFHQNx1_ASAP7_75t_R real_flop (.CLK(clk), .D(gated), .QN(q));
endmodule
