module spare_case (a,
    clk,
    y);
 input a;
 input clk;
 output y;

 wire n1;
 wire eco_buffer;
 wire eco_next;
 wire spare_low_0;
 wire spare_low_1;

 NAND2x1_ASAP7_75t_R \u_logic.gate  (.A(a),
    .B(eco_next),
    .Y(n1));
 DFFHQNx1_ASAP7_75t_R \u_logic.flop  (.CLK(clk),
    .D(eco_buffer),
    .QN(y));
 INVx2_ASAP7_75t_L spare_0_0 (.A(spare_low_0));
 BUFx2_ASAP7_75t_L spare_0_1 (.A(n1),
    .Y(eco_buffer));
 SDFHx1_ASAP7_75t_R spare_0_10 (.CLK(spare_low_0),
    .D(spare_low_0),
    .SE(spare_low_0),
    .SI(spare_low_0));
 OA22x2_ASAP7_75t_L spare_0_2 (.A1(a),
    .A2(spare_low_0),
    .B1(y),
    .B2(n1),
    .Y(eco_next));
 BUFx4f_ASAP7_75t_L spare_1_0 (.A(spare_low_1));
 OR2x2_ASAP7_75t_L spare_1_1 (.A(spare_low_1),
    .B(spare_low_1));
 TIELOx1_ASAP7_75t_L spare_tie_0_0 (.L(spare_low_0));
 TIELOx1_ASAP7_75t_L spare_tie_1_0 (.L(spare_low_1));
endmodule
