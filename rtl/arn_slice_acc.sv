module arn_slice_acc
  import arn_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         square_valid,
  input  logic [1:0]   square_index,
  input  logic         square_fresh,
  input  logic [31:0]  square,
  output logic [127:0] partials
);

  logic [31:0]                   partial [4];
  logic [31:0]                   held;
  logic [31:0]                   addend;
  logic [31:0]                   total;
  logic [ACC_LATENCY-1:0]        result_valid;
  logic [ACC_LATENCY-1:0][1:0]   result_index;

  if (ACC_LATENCY < 1 || ACC_LATENCY > 4) begin : g_unsupported_latency
    $error("arn_slice_acc: four partials cover an adder of 1 to 4 cycles");
  end

  // an adder of four cycles delivers a partial in the cycle it is needed again
  if (ACC_LATENCY == 4) begin : g_bypass
    assign held = (result_valid[ACC_LATENCY-1] && result_index[ACC_LATENCY-1] == square_index)
                  ? total : partial[square_index];
  end else begin : g_direct
    assign held = partial[square_index];
  end

  // every partial starts the row at +0
  assign addend = square_fresh ? 32'h0 : held;

  arn_fp_add u_add (
    .clk(clk),
    .a  (addend),
    .b  (square),
    .sum(total)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
    end else begin
      result_valid[0] <= square_valid;
      for (int stage = 1; stage < ACC_LATENCY; stage++) begin
        result_valid[stage] <= result_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    result_index[0] <= square_index;
    for (int stage = 1; stage < ACC_LATENCY; stage++) begin
      result_index[stage] <= result_index[stage-1];
    end
  end

  // partial registers
  for (genvar index = 0; index < 4; index++) begin : g_partial
    logic        partial_clock;
    logic [31:0] value;

    arn_clock_gate u_gate (
      .clk    (clk),
      .enable (result_valid[ACC_LATENCY-1] && result_index[ACC_LATENCY-1] == 2'(index)),
      .scan_en(scan_en),
      .gclk   (partial_clock)
    );

    always_ff @(posedge partial_clock) begin
      value <= total;
    end

    assign partial[index] = value;
  end

  // the last element of a row always lands in partial 3, which is taken
  // straight from the adder while the other three are already held
  assign partials = {total, partial[2], partial[1], partial[0]};

endmodule
