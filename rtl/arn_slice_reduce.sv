module arn_slice_reduce
  import arn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [LANES*128-1:0] partials,
  input  logic                 row_end,
  input  logic [3:0]           row_slot,
  output logic                 sq_valid,
  output logic [3:0]           sq_slot,
  output logic [31:0]          sq_sum
);

  localparam int OPERANDS = 4 * LANES;
  localparam int LATENCY = sum_latency(OPERANDS);

  logic [31:0]        total;
  logic [LATENCY-1:0] done;
  logic               output_clock;

  arn_fp_sum #(
    .N(OPERANDS)
  ) u_sum (
    .clk(clk),
    .x  (partials),
    .sum(total)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
      sq_valid <= 1'b0;
    end else begin
      done[0] <= row_end;
      for (int stage = 1; stage < LATENCY; stage++) begin
        done[stage] <= done[stage-1];
      end
      sq_valid <= done[LATENCY-1];
    end
  end

  // statistic port registers
  arn_clock_gate u_output_gate (
    .clk    (clk),
    .enable (done[LATENCY-1]),
    .scan_en(scan_en),
    .gclk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    sq_sum <= total;
    sq_slot <= row_slot;
  end

endmodule
