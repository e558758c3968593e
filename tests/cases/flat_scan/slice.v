module arn_slice (clk, scan_en, test_mode, scan_in, in_valid, sq_valid);
  input clk;
  input scan_en;
  input test_mode;
  input scan_in;
  input in_valid;
  output sq_valid;

  wire clk_leaf;
  wire valid_in;
  wire valid_qn;
  wire sq_qn;

  BUFx4_ASAP7_75t_R clock1 (.A(clk), .Y(clk_leaf));
  BUFx2_ASAP7_75t_R input1 (.A(in_valid), .Y(valid_in));
  SDFHx1_ASAP7_75t_R valid_reg (.CLK(clk_leaf), .D(valid_in), .SE(scan_en), .SI(scan_in), .QN(valid_qn));
  DFFHQNx1_ASAP7_75t_R sq_reg (.CLK(clk_leaf), .D(valid_qn), .QN(sq_qn));
  BUFx2_ASAP7_75t_R output1 (.A(sq_qn), .Y(sq_valid));
endmodule
