module arn_slice (clk,
    a,
    y);
 input clk;
 input a;
 output y;

 wire n1;
 wire n2;
 wire n3;

 TAPCELL_ASAP7_75t_L TAP_0 ();
 TAPCELL_ASAP7_75t_L TAP_1 ();
 INVx1_ASAP7_75t_L u_inv0 (.A(a),
    .Y(n1));
 INVx1_ASAP7_75t_R u_inv1 (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_SL u_buf0 (.A(n2),
    .Y(n3));
 SDFHx1_ASAP7_75t_SL \u_stage/q_reg  (.CLK(clk),
    .D(n3),
    .QN(y),
    .SE(1'b0),
    .SI(1'b0));
endmodule
