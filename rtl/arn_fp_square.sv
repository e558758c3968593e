module arn_fp_square
  import arn_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] x,
  output logic [31:0] sq
);

  logic [7:0]  exponent;
  logic [23:0] significand;
  logic        is_zero;
  logic        is_nan;
  logic        is_inf;
  logic        unused_sign;

  // A zero or denormal operand still squares its fraction here, because the zero flag
  // overrides the result. Gating the significand would put the exponent decode in front
  // of every partial product.
  assign unused_sign = x[31];
  assign exponent = x[30:23];
  assign is_zero = exponent == 8'd0;
  assign significand = {1'b1, x[22:0]};
  assign is_nan = (exponent == 8'hff) && (x[22:0] != 23'd0);
  assign is_inf = (exponent == 8'hff) && (x[22:0] == 23'd0);

  // folded partial products
  // Row i holds m[i] x (2^2i + m[23:i+1] x 2^(2i+2)), and rows i and i+13 share a word
  // because their columns never overlap.
  logic [23:0][47:0] single;
  logic [12:0][47:0] rows;

  for (genvar i = 0; i < 24; i++) begin : g_single
    if (i < 23) begin : g_wide
      assign single[i] = significand[i] ? (({24'd0, significand} >> (i + 1) << (2 * i + 2)) | (48'd1 << (2 * i))) : 48'd0;
    end else begin : g_last
      assign single[i] = 48'd1 << (2 * i);
    end
  end

  for (genvar i = 0; i < 13; i++) begin : g_row
    if (i + 13 < 24) begin : g_pair
      assign rows[i] = single[i] | single[i+13];
    end else begin : g_alone
      assign rows[i] = single[i];
    end
  end

  logic [47:0] partial_sum;
  logic [47:0] partial_carry;

  arn_fp_csa_tree #(
    .ROWS(13),
    .WIDTH(48)
  ) u_tree (
    .rows(rows),
    .sum(partial_sum),
    .carry(partial_carry)
  );

  // low end of the final add
  // Only the carry into bit 22 and the zero test of bits 21 to 0 are formed here. The
  // low bits of a sum are zero exactly when every half sum equals the OR of the two bits
  // one place below, so the zero test does not wait for the carry.
  logic        low_carry;
  logic [21:0] unused_low;
  logic [21:0] low_zero;

  arn_fp_adder #(
    .WIDTH(22)
  ) u_low (
    .a(partial_sum[21:0]),
    .b(partial_carry[21:0]),
    .carry_in(1'b0),
    .sum(unused_low),
    .carry_out(low_carry)
  );

  assign low_zero[0] = !(partial_sum[0] ^ partial_carry[0]);
  for (genvar i = 1; i < 22; i++) begin : g_zero
    assign low_zero[i] = (partial_sum[i] ^ partial_carry[i]) == (partial_sum[i-1] | partial_carry[i-1]);
  end

  // stage 1
  logic [25:0] high_sum_1;
  logic [25:0] high_carry_1;
  logic        low_carry_1;
  logic        low_zero_1;
  logic [7:0]  exponent_1;
  logic        is_zero_1;
  logic        is_nan_1;
  logic        is_inf_1;

  always_ff @(posedge clk) begin
    high_sum_1 <= partial_sum[47:22];
    high_carry_1 <= partial_carry[47:22];
    low_carry_1 <= low_carry;
    low_zero_1 <= &low_zero;
    exponent_1 <= exponent;
    is_zero_1 <= is_zero;
    is_nan_1 <= is_nan;
    is_inf_1 <= is_inf;
  end

  // high end of the final add
  logic [25:0] high;
  logic        unused_high_carry;

  arn_fp_adder #(
    .WIDTH(26)
  ) u_high (
    .a(high_sum_1),
    .b(high_carry_1),
    .carry_in(low_carry_1),
    .sum(high),
    .carry_out(unused_high_carry)
  );

  // exponent for each normalization step
  // Step k counts the product msb at bit 47 and the rounding carry. The steps and their
  // range flags are formed beside the adder, so only a select follows the rounding.
  logic [2:0][9:0] exponent_step;
  logic [2:0]      flush_step;
  logic [2:0]      overflow_step;

  for (genvar k = 0; k < 3; k++) begin : g_step
    assign exponent_step[k] = {1'b0, exponent_1, 1'b0} - 10'd127 + 10'(k);
    assign flush_step[k] = exponent_step[k][9] || (exponent_step[k] == 10'd0);
    assign overflow_step[k] = !exponent_step[k][9] && (exponent_step[k] >= 10'd255);
  end

  // normalize, the product lies in [2^46, 2^48)
  logic        top;
  logic [22:0] kept;
  logic        guard_bit;
  logic        sticky;
  logic [22:0] fraction;
  logic        fraction_carry;
  logic [1:0]  step;
  logic [31:0] result;

  assign top = high[25];
  assign kept = top ? high[24:2] : high[23:1];
  assign guard_bit = top ? high[1] : high[0];
  assign sticky = top ? (high[0] || !low_zero_1) : !low_zero_1;

  arn_fp_adder #(
    .WIDTH(23)
  ) u_round (
    .a(kept),
    .b(23'd0),
    .carry_in(guard_bit & (sticky | kept[0])),
    .sum(fraction),
    .carry_out(fraction_carry)
  );

  assign step = {1'b0, top} + {1'b0, fraction_carry};

  always_comb begin
    if (is_nan_1) begin
      result = FP32_QNAN;
    end else if (is_inf_1) begin
      result = FP32_INF;
    end else if (is_zero_1 || flush_step[step]) begin
      result = 32'd0;
    end else if (overflow_step[step]) begin
      result = FP32_INF;
    end else begin
      result = {1'b0, 8'(exponent_step[step]), fraction};
    end
  end

  // stage 2
  always_ff @(posedge clk) begin
    sq <= result;
  end

endmodule
