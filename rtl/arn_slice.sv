module arn_slice
  import arn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_peer,
  input  logic [63:0] in_part,
  input  logic [63:0] in_res,
  input  logic [3:0]  in_slot,
  input  logic        in_last,

  input  logic        gw_valid,
  input  logic        gw_bank,
  input  logic [5:0]  gw_addr,
  input  logic [63:0] gw_data,

  output logic        wb_valid,
  output logic [63:0] wb_data,

  output logic        sq_valid,
  output logic [3:0]  sq_slot,
  output logic [31:0] sq_sum,

  input  logic        sc_valid,
  input  logic [3:0]  sc_slot,
  input  logic [31:0] sc_scale,
  input  logic        sc_gbank,

  output logic        nm_valid,
  output logic [63:0] nm_data
);

  localparam int STEP_BITS = (BEAT_INTERVAL > 1) ? $clog2(BEAT_INTERVAL) : 1;

  // a quarter of four elements must split evenly over the lanes
  if (LANES != 1 && LANES != 2) begin : g_unsupported_lanes
    $error("arn_slice: LANES must be 1 or 2");
  end

  logic                 element_valid;
  logic [STEP_BITS-1:0] element_step;
  logic [5:0]           element_quarter;
  logic [3:0]           element_slot;
  logic                 element_row_end;
  logic [LANES*16-1:0]  element_peer;
  logic [LANES*16-1:0]  element_part;
  logic [LANES*16-1:0]  element_res;

  logic [LANES*32-1:0]  lane_sum;
  logic [LANES*16-1:0]  lane_rounded;
  logic [LANES*32-1:0]  lane_square;
  logic [LANES*128-1:0] lane_partials;

  logic                 sum_valid;
  logic [STEP_BITS-1:0] sum_step;
  logic [5:0]           sum_quarter;
  logic [3:0]           sum_slot;
  logic                 square_valid;
  logic [1:0]           square_index;
  logic                 square_fresh;
  logic                 row_end;
  logic [3:0]           row_slot;

  logic                       read_valid;
  logic [3:0]                 read_slot;
  logic                       read_bank;
  logic [5:0]                 read_quarter;
  logic                       operand_shift;
  logic                       operand_start;
  logic                       operand_release;
  logic                       operand_ready;
  logic [LANES*32-1:0]        value_operand;
  logic [LANES*16-1:0]        gamma_operand;
  logic [1:0][LANES*16-1:0]   gamma_first;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  arn_slice_input u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_peer        (in_peer),
    .in_part        (in_part),
    .in_res         (in_res),
    .in_slot        (in_slot),
    .in_last        (in_last),
    .element_valid  (element_valid),
    .element_step   (element_step),
    .element_quarter(element_quarter),
    .element_slot   (element_slot),
    .element_row_end(element_row_end),
    .element_peer   (element_peer),
    .element_part   (element_part),
    .element_res    (element_res)
  );

  arn_slice_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .element_valid  (element_valid),
    .element_step   (element_step),
    .element_quarter(element_quarter),
    .element_slot   (element_slot),
    .element_row_end(element_row_end),
    .lane_rounded   (lane_rounded),
    .sum_valid      (sum_valid),
    .sum_step       (sum_step),
    .sum_quarter    (sum_quarter),
    .sum_slot       (sum_slot),
    .square_valid   (square_valid),
    .square_index   (square_index),
    .square_fresh   (square_fresh),
    .row_end        (row_end),
    .row_slot       (row_slot),
    .wb_valid       (wb_valid),
    .wb_data        (wb_data)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    arn_slice_lane u_lane (
      .clk    (clk),
      .peer   (element_peer[lane*16 +: 16]),
      .part   (element_part[lane*16 +: 16]),
      .res    (element_res[lane*16 +: 16]),
      .sum    (lane_sum[lane*32 +: 32]),
      .rounded(lane_rounded[lane*16 +: 16]),
      .square (lane_square[lane*32 +: 32])
    );

    arn_slice_acc u_acc (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .square_valid(square_valid),
      .square_index(square_index),
      .square_fresh(square_fresh),
      .square      (lane_square[lane*32 +: 32]),
      .partials    (lane_partials[lane*128 +: 128])
    );
  end

  arn_slice_reduce u_reduce (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .partials(lane_partials),
    .row_end (row_end),
    .row_slot(row_slot),
    .sq_valid(sq_valid),
    .sq_slot (sq_slot),
    .sq_sum  (sq_sum)
  );

  arn_slice_rowbuf u_rowbuf (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .gather_valid    (sum_valid),
    .gather_step     (sum_step),
    .gather_quarter  (sum_quarter),
    .gather_slot     (sum_slot),
    .gather_data     (lane_sum),
    .read_valid      (read_valid),
    .read_slot       (read_slot),
    .read_quarter    (read_quarter),
    .operand_shift   (operand_shift),
    .operand_start   (operand_start),
    .operand_release (operand_release),
    .operand_ready   (operand_ready),
    .operand         (value_operand)
  );

  arn_slice_gamma u_gamma (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .gw_valid    (gw_valid),
    .gw_bank     (gw_bank),
    .gw_addr     (gw_addr),
    .gw_data     (gw_data),
    .read_valid   (read_valid),
    .read_bank    (read_bank),
    .read_quarter (read_quarter),
    .operand_shift(operand_shift),
    .operand_start(operand_start),
    .start_bank   (read_bank),
    .operand      (gamma_operand),
    .first_operand(gamma_first)
  );

  arn_slice_rescale u_rescale (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sc_valid        (sc_valid),
    .sc_slot         (sc_slot),
    .sc_scale        (sc_scale),
    .sc_gbank        (sc_gbank),
    .read_valid      (read_valid),
    .read_slot       (read_slot),
    .read_bank       (read_bank),
    .read_quarter    (read_quarter),
    .operand_shift   (operand_shift),
    .operand_start   (operand_start),
    .operand_release (operand_release),
    .operand_ready   (operand_ready),
    .value_operand   (value_operand),
    .gamma_operand   (gamma_operand),
    .gamma_first     (gamma_first),
    .nm_valid        (nm_valid),
    .nm_data         (nm_data)
  );

endmodule
