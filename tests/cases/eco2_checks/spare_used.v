module spare_case (clk, d, q);
 input clk;
 input d;
 output q;

 wire tie0, d_n, used, open0, open1;

 TIELOx1_ASAP7_75t_R spare_tie_0_0 (.L(tie0));
 INVx2_ASAP7_75t_L spare_case_0_0 (.A(tie0), .Y(open0));
 NAND2x1_ASAP7_75t_L spare_case_0_1 (.A(tie0), .B(tie0), .Y(used));
 SDFHx1_ASAP7_75t_R spare_case_0_2 (.CLK(clk), .D(tie0), .SE(tie0), .SI(tie0), .QN(open1));
 INVx1_ASAP7_75t_R real_inverter (.A(d), .Y(d_n));
 AND2x2_ASAP7_75t_R real_gate (.A(d_n), .B(used), .Y(q));
endmodule
