`timescale 1ns/1ps

module leoben_arn_reset_tb;

  localparam int RESET_CYCLES = 32;
  localparam int CHECK_CYCLES = 256;
  localparam int CONTROLS = 15;

  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_aresetn;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  logic         lnk_in_valid;
  logic         lnk_in_ready;
  logic [255:0] lnk_in_data;
  logic [31:0]  lnk_in_header;
  logic         lnk_out_valid;
  logic [255:0] lnk_out_data;
  logic [31:0]  lnk_out_header;
  logic         lnk_out_credit;

  logic         st_out_valid;
  logic         st_out_ready;
  logic [63:0]  st_out_data;
  logic         st_in_valid;
  logic         st_in_ready;
  logic [63:0]  st_in_data;

  logic         fab_part_valid;
  logic         fab_part_ready;
  logic [255:0] fab_part_data;
  logic         fab_res_valid;
  logic         fab_res_ready;
  logic [255:0] fab_res_data;
  logic         fab_res_gamma;
  logic         fab_wb_valid;
  logic         fab_wb_ready;
  logic [255:0] fab_wb_data;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  leoben_arn dut (.*);

  // clocks: every rising edge of axi_clk falls on a rising edge of clk
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    #0.5;
    forever begin
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #0.5;
      clk = 1'b0;
      #0.5;
    end
  end

  // control outputs, and the responses only while their valid is high
  string names [CONTROLS] = '{
    "lnk_in_ready", "lnk_out_valid", "st_out_valid", "st_in_ready", "fab_part_ready",
    "fab_res_ready", "fab_wb_valid", "axi_awready", "axi_wready", "axi_bvalid",
    "axi_arready", "axi_rvalid", "scan_out", "axi_bresp", "axi_rresp"
  };
  logic [CONTROLS-1:0] unknown;
  int unknown_cycles [CONTROLS];
  int first_unknown [CONTROLS];
  int cycle;
  int failed;
  int unknown_at_start;

  always_comb begin
    unknown[0] = $isunknown(lnk_in_ready);
    unknown[1] = $isunknown(lnk_out_valid);
    unknown[2] = $isunknown(st_out_valid);
    unknown[3] = $isunknown(st_in_ready);
    unknown[4] = $isunknown(fab_part_ready);
    unknown[5] = $isunknown(fab_res_ready);
    unknown[6] = $isunknown(fab_wb_valid);
    unknown[7] = $isunknown(axi_awready);
    unknown[8] = $isunknown(axi_wready);
    unknown[9] = $isunknown(axi_bvalid);
    unknown[10] = $isunknown(axi_arready);
    unknown[11] = $isunknown(axi_rvalid);
    unknown[12] = $isunknown(scan_out);
    unknown[13] = axi_bvalid === 1'b1 && $isunknown(axi_bresp);
    unknown[14] = axi_rvalid === 1'b1 && $isunknown(axi_rresp);
  end

  initial begin
    // every input idle, both resets asserted
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    lnk_in_valid = 1'b0;
    lnk_in_data = '0;
    lnk_in_header = '0;
    lnk_out_credit = 1'b0;
    st_out_ready = 1'b0;
    st_in_valid = 1'b0;
    st_in_data = '0;
    fab_part_valid = 1'b0;
    fab_part_data = '0;
    fab_res_valid = 1'b0;
    fab_res_data = '0;
    fab_res_gamma = 1'b0;
    fab_wb_ready = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_cycles[i] = 0;
      first_unknown[i] = -1;
    end

    // registers start unknown, so the outputs are X before the first clock edge
    #0.25;
    unknown_at_start = $countones(unknown[CONTROLS-3:0]);

    // release both resets between two edges of clk
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;

    // sample in the middle of every clk cycle after the release
    for (cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CONTROLS; i++) begin
        if (unknown[i]) begin
          unknown_cycles[i]++;
          if (first_unknown[i] < 0) begin
            first_unknown[i] = cycle;
          end
        end
      end
    end

    failed = 0;
    $display("%0d control outputs unknown before the first clock edge", unknown_at_start);
    $display("reset held %0d clk cycles, checked %0d clk cycles after the release", RESET_CYCLES, CHECK_CYCLES);
    for (int i = 0; i < CONTROLS; i++) begin
      $display("CHECK %s cycles %0d unknown %0d first %0d", names[i], CHECK_CYCLES, unknown_cycles[i],
               first_unknown[i]);
      if (unknown_cycles[i] > 0) begin
        failed++;
      end
    end
    $display("RESET SIM %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
