module leoben_arn
  import arn_pkg::*;
(
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_aresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  input  logic         lnk_in_valid,
  output logic         lnk_in_ready,
  input  logic [255:0] lnk_in_data,
  input  logic [31:0]  lnk_in_header,
  output logic         lnk_out_valid,
  output logic [255:0] lnk_out_data,
  output logic [31:0]  lnk_out_header,
  input  logic         lnk_out_credit,

  output logic         st_out_valid,
  input  logic         st_out_ready,
  output logic [63:0]  st_out_data,
  input  logic         st_in_valid,
  output logic         st_in_ready,
  input  logic [63:0]  st_in_data,

  input  logic         fab_part_valid,
  output logic         fab_part_ready,
  input  logic [255:0] fab_part_data,
  input  logic         fab_res_valid,
  output logic         fab_res_ready,
  input  logic [255:0] fab_res_data,
  input  logic         fab_res_gamma,
  output logic         fab_wb_valid,
  input  logic         fab_wb_ready,
  output logic [255:0] fab_wb_data,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  localparam int RESET_DEPTH = 2;

  logic                             core_rst_n;
  logic                             axi_rst_n;

  // configuration
  logic [RANK_BITS-1:0]             rank;
  logic [30:0]                      epsilon;
  logic                             configured;

  // ingress
  logic                             ingress_enable;
  logic                             stat_enable;
  logic                             join_valid;
  logic [3:0]                       join_slot;
  logic                             join_last;
  logic [255:0]                     join_peer;
  logic [255:0]                     join_part;
  logic [255:0]                     join_res;
  logic                             join_gamma_valid;
  logic                             join_gamma_bank;
  logic [BEAT_BITS-1:0]             join_gamma_addr;
  logic                             row_take;
  logic                             started;
  logic [ROW_BITS-1:0]              first_row;
  logic [SLOTS-1:0]                 slot_bank;
  logic [4:0]                       slots_used;
  logic [15:0]                      layer;
  logic                             layer_bank;
  logic                             ingress_error;

  // statistic
  logic                             cmd_valid;
  logic [3:0]                       cmd_slot;
  logic [31:0]                      cmd_scale;
  logic                             cmd_gbank;
  logic                             reserve;
  logic [SLOTS-1:0]                 slot_unsent;
  logic                             stat_error;

  // egress and write-back
  logic                             row_free;
  logic                             row_done;
  logic [7:0]                       credits;
  logic                             wb_space;

  // spine, top side
  logic                             slices_ready;
  logic                             wb_valid;
  logic [255:0]                     wb_data;
  logic                             sq_valid;
  logic [3:0]                       sq_slot;
  logic [SLICES*32-1:0]             sq_sum;
  logic                             nm_valid;
  logic [255:0]                     nm_data;

  // spine, slice side
  logic [SLICES-1:0]                slice_rst_n;
  logic [SLICES-1:0]                slice_in_valid;
  logic [SLICES-1:0][3:0]           slice_in_slot;
  logic [SLICES-1:0]                slice_in_last;
  logic [SLICES-1:0][63:0]          slice_in_peer;
  logic [SLICES-1:0][63:0]          slice_in_part;
  logic [SLICES-1:0][63:0]          slice_in_res;
  logic [SLICES-1:0]                slice_gw_valid;
  logic [SLICES-1:0]                slice_gw_bank;
  logic [SLICES-1:0][BEAT_BITS-1:0] slice_gw_addr;
  logic [SLICES-1:0]                slice_sc_valid;
  logic [SLICES-1:0][3:0]           slice_sc_slot;
  logic [SLICES-1:0][31:0]          slice_sc_scale;
  logic [SLICES-1:0]                slice_sc_gbank;
  logic [SLICES-1:0]                slice_in_ready;
  logic [SLICES-1:0]                slice_wb_valid;
  logic [SLICES-1:0][63:0]          slice_wb_data;
  logic [SLICES-1:0]                slice_sq_valid;
  logic [SLICES-1:0][3:0]           slice_sq_slot;
  logic [SLICES-1:0][31:0]          slice_sq_sum;
  logic [SLICES-1:0]                slice_nm_valid;
  logic [SLICES-1:0][63:0]          slice_nm_data;
  logic [SLICES-1:0][3:0]           slice_scan_in;
  logic [SLICES-1:0][3:0]           slice_scan_out;

  // resets
  arn_reset_pipe #(.DEPTH(RESET_DEPTH)) u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(core_rst_n)
  );

  arn_reset_pipe #(.DEPTH(RESET_DEPTH)) u_axi_reset (
    .clk      (axi_clk),
    .rst_n_in (axi_aresetn),
    .rst_n_out(axi_rst_n)
  );

  // registers
  arn_top_regs u_regs (
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .axi_port_rst_n (axi_aresetn),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .core_port_rst_n(rst_n),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .slots          (slots_used),
    .credits        (credits),
    .layer          (layer),
    .bank           (layer_bank),
    .ingress_error  (ingress_error),
    .stat_error     (stat_error),
    .rank           (rank),
    .epsilon        (epsilon),
    .configured     (configured)
  );

  // ingress and statistic enables, registered because CONFIGURED comes from
  // the register slave on the north edge, far from the spine
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ingress_enable <= 1'b0;
      stat_enable <= 1'b0;
    end else begin
      ingress_enable <= configured & slices_ready;
      stat_enable <= configured;
    end
  end

  // ingress

  arn_top_ingress u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (rst_n),
    .scan_en         (scan_en),
    .enable          (ingress_enable),
    .lnk_in_valid    (lnk_in_valid),
    .lnk_in_ready    (lnk_in_ready),
    .lnk_in_data     (lnk_in_data),
    .lnk_in_header   (lnk_in_header),
    .fab_part_valid  (fab_part_valid),
    .fab_part_ready  (fab_part_ready),
    .fab_part_data   (fab_part_data),
    .fab_res_valid   (fab_res_valid),
    .fab_res_ready   (fab_res_ready),
    .fab_res_data    (fab_res_data),
    .fab_res_gamma   (fab_res_gamma),
    .wb_space        (wb_space),
    .slot_unsent     (slot_unsent),
    .row_done        (row_done),
    .join_valid      (join_valid),
    .join_slot       (join_slot),
    .join_last       (join_last),
    .join_peer       (join_peer),
    .join_part       (join_part),
    .join_res        (join_res),
    .join_gamma_valid(join_gamma_valid),
    .join_gamma_bank (join_gamma_bank),
    .join_gamma_addr (join_gamma_addr),
    .row_take        (row_take),
    .started         (started),
    .first_row       (first_row),
    .slot_bank       (slot_bank),
    .slots_used      (slots_used),
    .layer           (layer),
    .layer_bank      (layer_bank),
    .ingress_error   (ingress_error)
  );

  // spine
  arn_top_spine u_spine (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .join_valid      (join_valid),
    .join_slot       (join_slot),
    .join_last       (join_last),
    .join_peer       (join_peer),
    .join_part       (join_part),
    .join_res        (join_res),
    .join_gamma_valid(join_gamma_valid),
    .join_gamma_bank (join_gamma_bank),
    .join_gamma_addr (join_gamma_addr),
    .cmd_valid       (cmd_valid),
    .cmd_slot        (cmd_slot),
    .cmd_scale       (cmd_scale),
    .cmd_gbank       (cmd_gbank),
    .slices_ready    (slices_ready),
    .wb_valid        (wb_valid),
    .wb_data         (wb_data),
    .sq_valid        (sq_valid),
    .sq_slot         (sq_slot),
    .sq_sum          (sq_sum),
    .nm_valid        (nm_valid),
    .nm_data         (nm_data),
    .slice_rst_n     (slice_rst_n),
    .slice_in_valid  (slice_in_valid),
    .slice_in_slot   (slice_in_slot),
    .slice_in_last   (slice_in_last),
    .slice_in_peer   (slice_in_peer),
    .slice_in_part   (slice_in_part),
    .slice_in_res    (slice_in_res),
    .slice_gw_valid  (slice_gw_valid),
    .slice_gw_bank   (slice_gw_bank),
    .slice_gw_addr   (slice_gw_addr),
    .slice_sc_valid  (slice_sc_valid),
    .slice_sc_slot   (slice_sc_slot),
    .slice_sc_scale  (slice_sc_scale),
    .slice_sc_gbank  (slice_sc_gbank),
    .slice_in_ready  (slice_in_ready),
    .slice_wb_valid  (slice_wb_valid),
    .slice_wb_data   (slice_wb_data),
    .slice_sq_valid  (slice_sq_valid),
    .slice_sq_slot   (slice_sq_slot),
    .slice_sq_sum    (slice_sq_sum),
    .slice_nm_valid  (slice_nm_valid),
    .slice_nm_data   (slice_nm_data)
  );

  // slices
  arn_slice u_slice0 (
    .clk      (clk),
    .rst_n    (slice_rst_n[0]),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (slice_scan_in[0]),
    .scan_out (slice_scan_out[0]),
    .in_valid (slice_in_valid[0]),
    .in_ready (slice_in_ready[0]),
    .in_peer  (slice_in_peer[0]),
    .in_part  (slice_in_part[0]),
    .in_res   (slice_in_res[0]),
    .in_slot  (slice_in_slot[0]),
    .in_last  (slice_in_last[0]),
    .gw_valid (slice_gw_valid[0]),
    .gw_bank  (slice_gw_bank[0]),
    .gw_addr  (slice_gw_addr[0]),
    .gw_data  (slice_in_res[0]),
    .wb_valid (slice_wb_valid[0]),
    .wb_data  (slice_wb_data[0]),
    .sq_valid (slice_sq_valid[0]),
    .sq_slot  (slice_sq_slot[0]),
    .sq_sum   (slice_sq_sum[0]),
    .sc_valid (slice_sc_valid[0]),
    .sc_slot  (slice_sc_slot[0]),
    .sc_scale (slice_sc_scale[0]),
    .sc_gbank (slice_sc_gbank[0]),
    .nm_valid (slice_nm_valid[0]),
    .nm_data  (slice_nm_data[0])
  );

  arn_slice u_slice1 (
    .clk      (clk),
    .rst_n    (slice_rst_n[1]),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (slice_scan_in[1]),
    .scan_out (slice_scan_out[1]),
    .in_valid (slice_in_valid[1]),
    .in_ready (slice_in_ready[1]),
    .in_peer  (slice_in_peer[1]),
    .in_part  (slice_in_part[1]),
    .in_res   (slice_in_res[1]),
    .in_slot  (slice_in_slot[1]),
    .in_last  (slice_in_last[1]),
    .gw_valid (slice_gw_valid[1]),
    .gw_bank  (slice_gw_bank[1]),
    .gw_addr  (slice_gw_addr[1]),
    .gw_data  (slice_in_res[1]),
    .wb_valid (slice_wb_valid[1]),
    .wb_data  (slice_wb_data[1]),
    .sq_valid (slice_sq_valid[1]),
    .sq_slot  (slice_sq_slot[1]),
    .sq_sum   (slice_sq_sum[1]),
    .sc_valid (slice_sc_valid[1]),
    .sc_slot  (slice_sc_slot[1]),
    .sc_scale (slice_sc_scale[1]),
    .sc_gbank (slice_sc_gbank[1]),
    .nm_valid (slice_nm_valid[1]),
    .nm_data  (slice_nm_data[1])
  );

  arn_slice u_slice2 (
    .clk      (clk),
    .rst_n    (slice_rst_n[2]),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (slice_scan_in[2]),
    .scan_out (slice_scan_out[2]),
    .in_valid (slice_in_valid[2]),
    .in_ready (slice_in_ready[2]),
    .in_peer  (slice_in_peer[2]),
    .in_part  (slice_in_part[2]),
    .in_res   (slice_in_res[2]),
    .in_slot  (slice_in_slot[2]),
    .in_last  (slice_in_last[2]),
    .gw_valid (slice_gw_valid[2]),
    .gw_bank  (slice_gw_bank[2]),
    .gw_addr  (slice_gw_addr[2]),
    .gw_data  (slice_in_res[2]),
    .wb_valid (slice_wb_valid[2]),
    .wb_data  (slice_wb_data[2]),
    .sq_valid (slice_sq_valid[2]),
    .sq_slot  (slice_sq_slot[2]),
    .sq_sum   (slice_sq_sum[2]),
    .sc_valid (slice_sc_valid[2]),
    .sc_slot  (slice_sc_slot[2]),
    .sc_scale (slice_sc_scale[2]),
    .sc_gbank (slice_sc_gbank[2]),
    .nm_valid (slice_nm_valid[2]),
    .nm_data  (slice_nm_data[2])
  );

  arn_slice u_slice3 (
    .clk      (clk),
    .rst_n    (slice_rst_n[3]),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (slice_scan_in[3]),
    .scan_out (slice_scan_out[3]),
    .in_valid (slice_in_valid[3]),
    .in_ready (slice_in_ready[3]),
    .in_peer  (slice_in_peer[3]),
    .in_part  (slice_in_part[3]),
    .in_res   (slice_in_res[3]),
    .in_slot  (slice_in_slot[3]),
    .in_last  (slice_in_last[3]),
    .gw_valid (slice_gw_valid[3]),
    .gw_bank  (slice_gw_bank[3]),
    .gw_addr  (slice_gw_addr[3]),
    .gw_data  (slice_in_res[3]),
    .wb_valid (slice_wb_valid[3]),
    .wb_data  (slice_wb_data[3]),
    .sq_valid (slice_sq_valid[3]),
    .sq_slot  (slice_sq_slot[3]),
    .sq_sum   (slice_sq_sum[3]),
    .sc_valid (slice_sc_valid[3]),
    .sc_slot  (slice_sc_slot[3]),
    .sc_scale (slice_sc_scale[3]),
    .sc_gbank (slice_sc_gbank[3]),
    .nm_valid (slice_nm_valid[3]),
    .nm_data  (slice_nm_data[3])
  );

  // statistic
  arn_top_stat u_stat (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (rst_n),
    .scan_en      (scan_en),
    .enable       (stat_enable),
    .rank         (rank),
    .epsilon      (epsilon),
    .sq_valid     (sq_valid),
    .sq_slot      (sq_slot),
    .sq_sum       (sq_sum),
    .st_out_valid (st_out_valid),
    .st_out_ready (st_out_ready),
    .st_out_data  (st_out_data),
    .st_in_valid  (st_in_valid),
    .st_in_ready  (st_in_ready),
    .st_in_data   (st_in_data),
    .started      (started),
    .first_row    (first_row),
    .slot_bank    (slot_bank),
    .row_done     (row_done),
    .row_free     (row_free),
    .cmd_valid    (cmd_valid),
    .cmd_slot     (cmd_slot),
    .cmd_scale    (cmd_scale),
    .cmd_gbank    (cmd_gbank),
    .reserve      (reserve),
    .slot_unsent  (slot_unsent),
    .stat_error   (stat_error)
  );

  // egress
  arn_top_egress #(.CREDIT_DELAY(RESET_DEPTH)) u_egress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .rank          (rank),
    .first_row     (first_row),
    .nm_valid      (nm_valid),
    .nm_data       (nm_data),
    .reserve       (reserve),
    .row_free      (row_free),
    .row_done      (row_done),
    .credits       (credits),
    .lnk_out_valid (lnk_out_valid),
    .lnk_out_data  (lnk_out_data),
    .lnk_out_header(lnk_out_header),
    .lnk_out_credit(lnk_out_credit)
  );

  // write-back
  arn_top_wb u_wb (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_rst_n  (rst_n),
    .scan_en     (scan_en),
    .row_take    (row_take),
    .space       (wb_space),
    .wb_valid    (wb_valid),
    .wb_data     (wb_data),
    .fab_wb_valid(fab_wb_valid),
    .fab_wb_ready(fab_wb_ready),
    .fab_wb_data (fab_wb_data)
  );

  // scan, two slice chains on each clk chain; the top flops are stitched in after synthesis
  for (genvar c = 0; c < 8; c++) begin : g_scan
    assign slice_scan_in[c/2][2*(c%2)] = scan_in[c];
    assign slice_scan_in[c/2][2*(c%2)+1] = slice_scan_out[c/2][2*(c%2)];
    assign scan_out[c] = slice_scan_out[c/2][2*(c%2)+1];
  end

  assign scan_out[8] = 1'b0;

endmodule
