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

  assign unused_sign = x[31];
  assign exponent = x[30:23];
  assign is_zero = exponent == 8'd0;
  assign significand = is_zero ? 24'd0 : {1'b1, x[22:0]};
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
      assign single[i] = significand[i] ? (48'd1 << (2 * i)) : 48'd0;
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

  // low half of the final add
  // The low half is added here, so the second stage starts from a carry and a sticky.
  logic [23:0] low;
  logic        low_carry;

  arn_fp_adder #(
    .WIDTH(24)
  ) u_low (
    .a(partial_sum[23:0]),
    .b(partial_carry[23:0]),
    .carry_in(1'b0),
    .sum(low),
    .carry_out(low_carry)
  );

  // exponent before normalization
  logic [9:0] exponent_base;

  assign exponent_base = {1'b0, exponent, 1'b0} - 10'd127;

  // stage 1
  logic [23:0] high_sum_1;
  logic [23:0] high_carry_1;
  logic        low_carry_1;
  logic [1:0]  low_top_1;
  logic        sticky_high_1;
  logic        sticky_low_1;
  logic [9:0]  exponent_base_1;
  logic        is_zero_1;
  logic        is_nan_1;
  logic        is_inf_1;

  always_ff @(posedge clk) begin
    high_sum_1 <= partial_sum[47:24];
    high_carry_1 <= partial_carry[47:24];
    low_carry_1 <= low_carry;
    low_top_1 <= low[23:22];
    sticky_high_1 <= |low[22:0];
    sticky_low_1 <= |low[21:0];
    exponent_base_1 <= exponent_base;
    is_zero_1 <= is_zero;
    is_nan_1 <= is_nan;
    is_inf_1 <= is_inf;
  end

  // high half and rounding
  logic [23:0] high;
  logic        unused_high_carry;
  logic        top;
  logic [22:0] kept;
  logic        guard_bit;
  logic        sticky;
  logic [22:0] fraction;
  logic        fraction_carry;
  logic [9:0]  exponent_out;
  logic [31:0] result;

  arn_fp_adder #(
    .WIDTH(24)
  ) u_high (
    .a(high_sum_1),
    .b(high_carry_1),
    .carry_in(low_carry_1),
    .sum(high),
    .carry_out(unused_high_carry)
  );

  // normalize, the product lies in [2^46, 2^48)
  assign top = high[23];
  assign kept = top ? high[22:0] : {high[21:0], low_top_1[1]};
  assign guard_bit = top ? low_top_1[1] : low_top_1[0];
  assign sticky = top ? sticky_high_1 : sticky_low_1;

  arn_fp_adder #(
    .WIDTH(23)
  ) u_round (
    .a(kept),
    .b(23'd0),
    .carry_in(guard_bit & (sticky | kept[0])),
    .sum(fraction),
    .carry_out(fraction_carry)
  );

  assign exponent_out = exponent_base_1 + {9'd0, top} + {9'd0, fraction_carry};

  always_comb begin
    if (is_nan_1) begin
      result = FP32_QNAN;
    end else if (is_inf_1) begin
      result = FP32_INF;
    end else if (is_zero_1 || exponent_out[9] || exponent_out == 10'd0) begin
      result = 32'd0;
    end else if (exponent_out >= 10'd255) begin
      result = FP32_INF;
    end else begin
      result = {1'b0, exponent_out[7:0], fraction};
    end
  end

  // stage 2
  always_ff @(posedge clk) begin
    sq <= result;
  end

endmodule
