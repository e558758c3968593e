module arn_slice_input
  import arn_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             in_valid,
  output logic                             in_ready,
  input  logic [63:0]                      in_peer,
  input  logic [63:0]                      in_part,
  input  logic [63:0]                      in_res,
  input  logic [3:0]                       in_slot,
  input  logic                             in_last,

  output logic                             element_valid,
  output logic [$clog2(BEAT_INTERVAL)-1:0] element_step,
  output logic [5:0]                       element_quarter,
  output logic [3:0]                       element_slot,
  output logic                             element_row_end,
  output logic [LANES*16-1:0]              element_peer,
  output logic [LANES*16-1:0]              element_part,
  output logic [LANES*16-1:0]              element_res
);

  localparam int STEP_BITS = (BEAT_INTERVAL > 1) ? $clog2(BEAT_INTERVAL) : 1;
  localparam logic [STEP_BITS-1:0] LAST_STEP = STEP_BITS'(BEAT_INTERVAL - 1);

  logic                 quarter_valid;
  logic [63:0]          peer;
  logic [63:0]          part;
  logic [63:0]          res;
  logic [3:0]           slot;
  logic                 last;
  logic                 input_clock;
  logic                 busy;
  logic [STEP_BITS-1:0] step;
  logic [5:0]           quarter;
  logic                 last_step;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarter_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      quarter_valid <= in_valid;
      in_ready <= 1'b1;
    end
  end

  arn_clock_gate u_input_gate (
    .clk    (clk),
    .enable (in_valid),
    .scan_en(scan_en),
    .gclk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    peer <= in_peer;
    part <= in_part;
    res <= in_res;
    slot <= in_slot;
    last <= in_last;
  end

  // gearbox
  // the port registers hold a quarter for BEAT_INTERVAL cycles, and the
  // gearbox hands LANES of its elements to the lanes in each of them
  assign element_valid = quarter_valid | busy;
  assign element_step = quarter_valid ? '0 : step;
  assign last_step = element_valid && (element_step == LAST_STEP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (quarter_valid) begin
      busy <= 1'b1;
      step <= STEP_BITS'(1);
    end else if (busy) begin
      busy <= (step != LAST_STEP);
      step <= step + 1'b1;
    end
  end

  // quarter index within the row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarter <= '0;
    end else if (last_step) begin
      quarter <= last ? '0 : quarter + 1'b1;
    end
  end

  assign element_quarter = quarter;
  assign element_slot = slot;
  assign element_row_end = last_step & last;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign element_peer[lane*16 +: 16] = peer[(int'(element_step) * LANES + lane) * 16 +: 16];
    assign element_part[lane*16 +: 16] = part[(int'(element_step) * LANES + lane) * 16 +: 16];
    assign element_res[lane*16 +: 16] = res[(int'(element_step) * LANES + lane) * 16 +: 16];
  end

endmodule
