module broken_chains (clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire low;
 wire gated_clock;
 wire a0;
 wire a1;
 wire a2;
 wire a3;
 wire b0;
 wire b1;
 wire b1_inverted;
 wire b1_restored;
 wire b2;
 wire c0;
 wire c1;
 wire c2;
 wire c3;
 wire c4;
 wire d0;
 wire d1;
 wire d2;

 TIELOx1_ASAP7_75t_L tie (.L(low));
 ICGx1_ASAP7_75t_R gate (.CLK(clk),
    .ENA(test_mode),
    .GCLK(gated_clock),
    .SE(scan_en));
 TAPCELL_ASAP7_75t_L tap ();

 SDFHx1_ASAP7_75t_L a_0 (.CLK(clk),
    .D(low),
    .QN(a0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L a_1 (.CLK(gated_clock),
    .D(a3),
    .QN(a1),
    .SE(scan_en),
    .SI(a0));
 SDFHx2_ASAP7_75t_R a_2 (.CLK(gated_clock),
    .D(low),
    .QN(a2),
    .SE(scan_en),
    .SI(a1));
 SDFHx1_ASAP7_75t_L a_3 (.CLK(clk),
    .D(a1),
    .QN(a3),
    .SE(scan_en),
    .SI(a2));
 BUFx2_ASAP7_75t_R a_out (.A(a3),
    .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_L b_0 (.CLK(clk),
    .D(b2),
    .QN(b0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L b_1 (.CLK(gated_clock),
    .D(low),
    .QN(b1),
    .SE(scan_en),
    .SI(b0));
 INVx1_ASAP7_75t_R b_first (.A(b1),
    .Y(b1_inverted));
 INVx1_ASAP7_75t_R b_second (.A(b1_inverted),
    .Y(b1_restored));
 SDFHx1_ASAP7_75t_L b_2 (.CLK(clk),
    .D(low),
    .QN(b2),
    .SE(scan_en),
    .SI(b1_restored));
 assign scan_out[1] = b2;

 SDFHx1_ASAP7_75t_L c_0 (.CLK(clk),
    .D(low),
    .QN(c0),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L c_1 (.CLK(clk),
    .D(c4),
    .QN(c1),
    .SE(scan_en),
    .SI(c0));
 SDFHx1_ASAP7_75t_L c_2 (.CLK(clk),
    .D(low),
    .QN(c2),
    .SE(scan_en),
    .SI(c1));
 SDFHx1_ASAP7_75t_L c_3 (.CLK(clk),
    .D(c2),
    .QN(c3),
    .SE(scan_en),
    .SI(c1));
 SDFHx1_ASAP7_75t_L c_4 (.CLK(gated_clock),
    .D(low),
    .QN(c4),
    .SE(scan_en),
    .SI(c3));
 assign scan_out[2] = c4;

 SDFHx1_ASAP7_75t_L d_0 (.CLK(clk),
    .D(low),
    .QN(d0),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L d_1 (.CLK(clk),
    .D(low),
    .QN(d1),
    .SE(scan_en),
    .SI(d0));
 SDFHx1_ASAP7_75t_L d_2 (.CLK(clk),
    .D(low),
    .QN(d2),
    .SE(scan_en),
    .SI(d1));
 INVx1_ASAP7_75t_R d_out (.A(d2),
    .Y(scan_out[3]));
endmodule
