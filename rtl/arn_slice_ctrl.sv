module arn_slice_ctrl
  import arn_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             element_valid,
  input  logic [$clog2(BEAT_INTERVAL)-1:0] element_step,
  input  logic [5:0]                       element_quarter,
  input  logic [3:0]                       element_slot,
  input  logic                             element_row_end,

  input  logic [LANES*16-1:0]              lane_rounded,

  output logic                             sum_valid,
  output logic [$clog2(BEAT_INTERVAL)-1:0] sum_step,
  output logic [5:0]                       sum_quarter,
  output logic [3:0]                       sum_slot,

  output logic                             square_valid,
  output logic [1:0]                       square_index,
  output logic                             square_fresh,

  output logic                             row_end,
  output logic [3:0]                       row_slot,

  output logic                             wb_valid,
  output logic [63:0]                      wb_data
);

  localparam int STEP_BITS = (BEAT_INTERVAL > 1) ? $clog2(BEAT_INTERVAL) : 1;
  localparam logic [STEP_BITS-1:0] LAST_STEP = STEP_BITS'(BEAT_INTERVAL - 1);

  logic [5+STEP_BITS:0]                       element_index;

  logic [ADD3_LATENCY-1:0]                    add_valid;
  logic [ADD3_LATENCY-1:0]                    add_row_end;
  logic [ADD3_LATENCY-1:0][STEP_BITS-1:0]     add_step;
  logic [ADD3_LATENCY-1:0][5:0]               add_quarter;
  logic [ADD3_LATENCY-1:0][3:0]               add_slot;
  logic [ADD3_LATENCY-1:0][1:0]               add_index;
  logic [ADD3_LATENCY-1:0]                    add_fresh;

  logic [SQUARE_LATENCY-1:0]                  square_stage_valid;
  logic [SQUARE_LATENCY-1:0]                  square_row_end;
  logic [SQUARE_LATENCY-1:0][1:0]             square_stage_index;
  logic [SQUARE_LATENCY-1:0]                  square_stage_fresh;

  logic [ACC_LATENCY-1:0]                     acc_row_end;

  // element j of a lane is element {quarter, step} of the row, and goes to partial j mod 4
  assign element_index = {element_quarter, element_step};

  // three-input adder stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= '0;
      add_row_end <= '0;
    end else begin
      add_valid[0] <= element_valid;
      add_row_end[0] <= element_row_end;
      for (int stage = 1; stage < ADD3_LATENCY; stage++) begin
        add_valid[stage] <= add_valid[stage-1];
        add_row_end[stage] <= add_row_end[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    add_step[0] <= element_step;
    add_quarter[0] <= element_quarter;
    add_slot[0] <= element_slot;
    add_index[0] <= element_index[1:0];
    add_fresh[0] <= (element_index[5+STEP_BITS:2] == '0);
    for (int stage = 1; stage < ADD3_LATENCY; stage++) begin
      add_step[stage] <= add_step[stage-1];
      add_quarter[stage] <= add_quarter[stage-1];
      add_slot[stage] <= add_slot[stage-1];
      add_index[stage] <= add_index[stage-1];
      add_fresh[stage] <= add_fresh[stage-1];
    end
  end

  assign sum_valid = add_valid[ADD3_LATENCY-1];
  assign sum_step = add_step[ADD3_LATENCY-1];
  assign sum_quarter = add_quarter[ADD3_LATENCY-1];
  assign sum_slot = add_slot[ADD3_LATENCY-1];

  // squarer stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_stage_valid <= '0;
      square_row_end <= '0;
    end else begin
      square_stage_valid[0] <= add_valid[ADD3_LATENCY-1];
      square_row_end[0] <= add_row_end[ADD3_LATENCY-1];
      for (int stage = 1; stage < SQUARE_LATENCY; stage++) begin
        square_stage_valid[stage] <= square_stage_valid[stage-1];
        square_row_end[stage] <= square_row_end[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    square_stage_index[0] <= add_index[ADD3_LATENCY-1];
    square_stage_fresh[0] <= add_fresh[ADD3_LATENCY-1];
    for (int stage = 1; stage < SQUARE_LATENCY; stage++) begin
      square_stage_index[stage] <= square_stage_index[stage-1];
      square_stage_fresh[stage] <= square_stage_fresh[stage-1];
    end
  end

  assign square_valid = square_stage_valid[SQUARE_LATENCY-1];
  assign square_index = square_stage_index[SQUARE_LATENCY-1];
  assign square_fresh = square_stage_fresh[SQUARE_LATENCY-1];

  // accumulator stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_row_end <= '0;
    end else begin
      acc_row_end[0] <= square_row_end[SQUARE_LATENCY-1];
      for (int stage = 1; stage < ACC_LATENCY; stage++) begin
        acc_row_end[stage] <= acc_row_end[stage-1];
      end
    end
  end

  assign row_end = acc_row_end[ACC_LATENCY-1];

  // rows end at least 64 quarters apart, so one register holds the slot
  // from the last sum until the statistic leaves
  always_ff @(posedge clk) begin
    if (add_row_end[ADD3_LATENCY-1]) begin
      row_slot <= add_slot[ADD3_LATENCY-1];
    end
  end

  // write-back port registers, filled LANES elements at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= sum_valid && (sum_step == LAST_STEP);
    end
  end

  for (genvar step = 0; step < BEAT_INTERVAL; step++) begin : g_wb_step
    logic                wb_clock;
    logic [LANES*16-1:0] chunk;

    arn_clock_gate u_gate (
      .clk    (clk),
      .enable (sum_valid && (sum_step == STEP_BITS'(step))),
      .scan_en(scan_en),
      .gclk   (wb_clock)
    );

    always_ff @(posedge wb_clock) begin
      chunk <= lane_rounded;
    end

    assign wb_data[step*LANES*16 +: LANES*16] = chunk;
  end

endmodule
