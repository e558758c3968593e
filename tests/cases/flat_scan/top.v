module leoben_arn (clk, axi_clk, scan_en, test_mode, lnk_in_valid, st_out_valid, axi_awvalid, axi_awready);
  input clk;
  input axi_clk;
  input scan_en;
  input test_mode;
  input lnk_in_valid;
  output st_out_valid;
  input axi_awvalid;
  output axi_awready;

  wire clk_top;
  wire axi_leaf;
  wire lnk_in;
  wire lnk_held;
  wire lnk_qn;
  wire spine0;
  wire spine1;
  wire chain0;
  wire chain0_delayed1;
  wire chain0_delayed2;
  wire chain0_delayed3;
  wire chain0_delayed4;
  wire chain0_delayed5;
  wire scan0;
  wire scan1;
  wire sq0;
  wire sq1;
  wire ret0_qn;
  wire ret1_qn;
  wire st_d;
  wire st_qn;
  wire aw_in;
  wire aw_qn;

  BUFx4_ASAP7_75t_R clock1 (.A(clk), .Y(clk_top));
  BUFx4_ASAP7_75t_R clock2 (.A(axi_clk), .Y(axi_leaf));

  BUFx2_ASAP7_75t_R input1 (.A(lnk_in_valid), .Y(lnk_in));
  HB1xp67_ASAP7_75t_R hold1 (.A(lnk_in), .Y(lnk_held));
  DFFHQNx1_ASAP7_75t_R lnk_reg (.CLK(clk_top), .D(lnk_held), .QN(lnk_qn));
  DFFHQNx1_ASAP7_75t_R spine0_reg (.CLK(clk_top), .D(lnk_qn), .QN(spine0));
  DFFHQNx1_ASAP7_75t_R spine1_reg (.CLK(clk_top), .D(lnk_qn), .QN(spine1));

  DFFHQNx1_ASAP7_75t_R chain0_reg (.CLK(clk_top), .D(lnk_qn), .QN(chain0));
  DFFHQNx1_ASAP7_75t_R chain1_reg (.CLK(clk_top), .D(lnk_qn), .QN(scan1));
  HB4xp67_ASAP7_75t_R delay1 (.A(chain0), .Y(chain0_delayed1));
  HB4xp67_ASAP7_75t_R delay2 (.A(chain0_delayed1), .Y(chain0_delayed2));
  HB4xp67_ASAP7_75t_R delay3 (.A(chain0_delayed2), .Y(chain0_delayed3));
  HB4xp67_ASAP7_75t_R delay4 (.A(chain0_delayed3), .Y(chain0_delayed4));
  HB4xp67_ASAP7_75t_R delay5 (.A(chain0_delayed4), .Y(chain0_delayed5));
  HB4xp67_ASAP7_75t_R delay6 (.A(chain0_delayed5), .Y(scan0));

  arn_slice u_slice0 (.clk(clk_top), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan0), .in_valid(spine0), .sq_valid(sq0));
  arn_slice u_slice1 (.clk(clk_top), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan1), .in_valid(spine1), .sq_valid(sq1));

  DFFHQNx1_ASAP7_75t_R ret0_reg (.CLK(clk_top), .D(sq0), .QN(ret0_qn));
  DFFHQNx1_ASAP7_75t_R ret1_reg (.CLK(clk_top), .D(sq1), .QN(ret1_qn));
  AND2x2_ASAP7_75t_R join1 (.A(ret0_qn), .B(ret1_qn), .Y(st_d));
  DFFHQNx1_ASAP7_75t_R st_reg (.CLK(clk_top), .D(st_d), .QN(st_qn));
  BUFx2_ASAP7_75t_R output1 (.A(st_qn), .Y(st_out_valid));

  BUFx2_ASAP7_75t_R input2 (.A(axi_awvalid), .Y(aw_in));
  DFFHQNx1_ASAP7_75t_R aw_reg (.CLK(axi_leaf), .D(aw_in), .QN(aw_qn));
  BUFx2_ASAP7_75t_R output2 (.A(aw_qn), .Y(axi_awready));
endmodule
