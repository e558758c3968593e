module arn_slice (clk,
    a,
    y);
 input clk;
 input a;
 output y;

 wire n1;

 INVx1_ASAP7_75t_L u_inv0 (.A(a),
    .Y(n1));
 always @(posedge clk) y <= n1;
endmodule
