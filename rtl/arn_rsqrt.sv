module arn_rsqrt
  import arn_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] s,
  output logic [31:0] r
);

  // operand fields, sign taken as 0
  logic [7:0]  biased;
  logic [22:0] fraction;
  logic        odd;
  logic        unused_sign;

  assign biased = s[30:23];
  assign fraction = s[22:0];
  assign odd = biased[0];
  assign unused_sign = s[31];

  // nan, tiny mean, infinity
  logic is_nan;
  logic is_tiny;
  logic is_inf;

  assign is_nan = (biased == 8'hff) && (fraction != 23'd0);
  assign is_inf = (biased == 8'hff) && (fraction == 23'd0);
  assign is_tiny = biased < 8'd14;

  // seed interval
  logic [24:0] start;
  logic [24:0] stop;
  logic [24:0] width;
  logic        unused_width_carry;

  arn_rsqrt_table u_table (
    .index({odd, fraction[22:17]}),
    .start(start),
    .stop(stop)
  );

  arn_fp_adder #(
    .WIDTH(25)
  ) u_width (
    .a(start),
    .b(~stop),
    .carry_in(1'b1),
    .sum(width),
    .carry_out(unused_width_carry)
  );

  // stage 1
  logic [24:0] start_1;
  logic [16:0] width_1;
  logic [16:0] offset_1;
  logic [22:0] fraction_1;
  logic        odd_1;
  logic [6:0]  half_1;
  logic [2:0]  special_1;
  logic [7:0]  unused_width;

  // the interval width is below 2^17 for every index
  assign unused_width = width[24:17];

  always_ff @(posedge clk) begin
    start_1 <= start;
    width_1 <= width[16:0];
    offset_1 <= fraction[16:0];
    fraction_1 <= fraction;
    odd_1 <= odd;
    half_1 <= biased[7:1];
    special_1 <= {is_nan, is_inf, is_tiny};
  end

  // interpolation product
  logic [16:0][33:0] step_rows;
  logic [33:0]       step_sum;
  logic [33:0]       step_carry;

  for (genvar j = 0; j < 17; j++) begin : g_step_row
    assign step_rows[j] = offset_1[j] ? ({17'd0, width_1} << j) : 34'd0;
  end

  arn_fp_csa_tree #(
    .ROWS(17),
    .WIDTH(34)
  ) u_step_tree (
    .rows(step_rows),
    .sum(step_sum),
    .carry(step_carry)
  );

  // stage 2
  logic [33:0] step_sum_2;
  logic [33:0] step_carry_2;
  logic [24:0] start_2;
  logic [22:0] fraction_2;
  logic        odd_2;
  logic [6:0]  half_2;
  logic [2:0]  special_2;

  always_ff @(posedge clk) begin
    step_sum_2 <= step_sum;
    step_carry_2 <= step_carry;
    start_2 <= start_1;
    fraction_2 <= fraction_1;
    odd_2 <= odd_1;
    half_2 <= half_1;
    special_2 <= special_1;
  end

  // seed Y0 = A - ((A - B) u >> 17)
  logic [33:0] step;
  logic        unused_step_carry;
  logic [24:0] seed;
  logic        unused_seed_carry;
  logic [16:0] unused_step_low;

  arn_fp_adder #(
    .WIDTH(34)
  ) u_step (
    .a(step_sum_2),
    .b(step_carry_2),
    .carry_in(1'b0),
    .sum(step),
    .carry_out(unused_step_carry)
  );

  assign unused_step_low = step[16:0];

  arn_fp_adder #(
    .WIDTH(25)
  ) u_seed (
    .a(start_2),
    .b(~{8'd0, step[33:17]}),
    .carry_in(1'b1),
    .sum(seed),
    .carry_out(unused_seed_carry)
  );

  // stage 3
  logic [24:0] seed_3;
  logic [22:0] fraction_3;
  logic        odd_3;
  logic [6:0]  half_3;
  logic [2:0]  special_3;

  always_ff @(posedge clk) begin
    seed_3 <= seed;
    fraction_3 <= fraction_2;
    odd_3 <= odd_2;
    half_3 <= half_2;
    special_3 <= special_2;
  end

  // Y0 squared, folded rows
  logic [24:0][49:0] square_single;
  logic [12:0][49:0] square_rows;
  logic [49:0]       square_sum;
  logic [49:0]       square_carry;

  for (genvar i = 0; i < 25; i++) begin : g_square_single
    if (i < 24) begin : g_wide
      assign square_single[i] = seed_3[i] ? (({25'd0, seed_3} >> (i + 1) << (2 * i + 2)) | (50'd1 << (2 * i))) : 50'd0;
    end else begin : g_last
      assign square_single[i] = seed_3[i] ? (50'd1 << (2 * i)) : 50'd0;
    end
  end

  for (genvar i = 0; i < 13; i++) begin : g_square_row
    if (i + 13 < 25) begin : g_pair
      assign square_rows[i] = square_single[i] | square_single[i+13];
    end else begin : g_alone
      assign square_rows[i] = square_single[i];
    end
  end

  arn_fp_csa_tree #(
    .ROWS(13),
    .WIDTH(50)
  ) u_square_tree (
    .rows(square_rows),
    .sum(square_sum),
    .carry(square_carry)
  );

  // stage 4
  logic [49:0] square_sum_4;
  logic [49:0] square_carry_4;
  logic [24:0] seed_4;
  logic [22:0] fraction_4;
  logic        odd_4;
  logic [6:0]  half_4;
  logic [2:0]  special_4;

  always_ff @(posedge clk) begin
    square_sum_4 <= square_sum;
    square_carry_4 <= square_carry;
    seed_4 <= seed_3;
    fraction_4 <= fraction_3;
    odd_4 <= odd_3;
    half_4 <= half_3;
    special_4 <= special_3;
  end

  // Q = Y0^2 >> 16, at most 2^32
  logic [49:0] square;
  logic        unused_square_carry;
  logic [15:0] unused_square_low;
  logic        unused_square_top;

  arn_fp_adder #(
    .WIDTH(50)
  ) u_square (
    .a(square_sum_4),
    .b(square_carry_4),
    .carry_in(1'b0),
    .sum(square),
    .carry_out(unused_square_carry)
  );

  assign unused_square_low = square[15:0];
  assign unused_square_top = square[49];

  // stage 5
  logic [32:0] quotient_5;
  logic [24:0] seed_5;
  logic [24:0] mean_5;
  logic [6:0]  half_5;
  logic [2:0]  special_5;

  always_ff @(posedge clk) begin
    quotient_5 <= square[48:16];
    seed_5 <= seed_4;
    mean_5 <= odd_4 ? {1'b1, fraction_4, 1'b0} : {1'b0, 1'b1, fraction_4};
    half_5 <= half_4;
    special_5 <= special_4;
  end

  // X Q, carry-save
  logic [24:0][57:0] product_rows;
  logic [57:0]       product_sum;
  logic [57:0]       product_carry;

  for (genvar j = 0; j < 25; j++) begin : g_product_row
    assign product_rows[j] = mean_5[j] ? ({25'd0, quotient_5} << j) : 58'd0;
  end

  arn_fp_csa_tree #(
    .ROWS(25),
    .WIDTH(58)
  ) u_product_tree (
    .rows(product_rows),
    .sum(product_sum),
    .carry(product_carry)
  );

  // stage 6
  logic [57:0] product_sum_6;
  logic [57:0] product_carry_6;
  logic [24:0] seed_6;
  logic [6:0]  half_6;
  logic [2:0]  special_6;

  always_ff @(posedge clk) begin
    product_sum_6 <= product_sum;
    product_carry_6 <= product_carry;
    seed_6 <= seed_5;
    half_6 <= half_5;
    special_6 <= special_5;
  end

  // V = 3 x 2^32 - (X Q >> 23), between 2^33 - 2^18 and 2^33 + 2^9
  logic [57:0] product;
  logic        unused_product_carry;
  logic [33:0] correction;
  logic        unused_correction_carry;
  logic [22:0] unused_product_low;
  logic [1:0]  unused_product_top;

  arn_fp_adder #(
    .WIDTH(58)
  ) u_product (
    .a(product_sum_6),
    .b(product_carry_6),
    .carry_in(1'b0),
    .sum(product),
    .carry_out(unused_product_carry)
  );

  assign unused_product_low = product[22:0];
  assign unused_product_top = product[57:56];

  arn_fp_adder #(
    .WIDTH(34)
  ) u_correction (
    .a(34'h3_0000_0000),
    .b(~{1'b0, product[55:23]}),
    .carry_in(1'b1),
    .sum(correction),
    .carry_out(unused_correction_carry)
  );

  // stage 7
  logic [33:0] correction_7;
  logic [24:0] seed_7;
  logic [6:0]  half_7;
  logic [2:0]  special_7;

  always_ff @(posedge clk) begin
    correction_7 <= correction;
    seed_7 <= seed_6;
    half_7 <= half_6;
    special_7 <= special_6;
  end

  // Y0 V, carry-save
  logic [24:0][58:0] refine_rows;
  logic [58:0]       refine_sum;
  logic [58:0]       refine_carry;

  for (genvar j = 0; j < 25; j++) begin : g_refine_row
    assign refine_rows[j] = seed_7[j] ? ({25'd0, correction_7} << j) : 59'd0;
  end

  arn_fp_csa_tree #(
    .ROWS(25),
    .WIDTH(59)
  ) u_refine_tree (
    .rows(refine_rows),
    .sum(refine_sum),
    .carry(refine_carry)
  );

  // stage 8
  logic [58:0] refine_sum_8;
  logic [58:0] refine_carry_8;
  logic [6:0]  half_8;
  logic [2:0]  special_8;

  always_ff @(posedge clk) begin
    refine_sum_8 <= refine_sum;
    refine_carry_8 <= refine_carry;
    half_8 <= half_7;
    special_8 <= special_7;
  end

  // Y1 = Y0 V >> 31, in (2^25, 2^26]
  logic [58:0] refined;
  logic        unused_refined_carry;
  logic [30:0] unused_refined_low;
  logic        unused_refined_top;

  arn_fp_adder #(
    .WIDTH(59)
  ) u_refined (
    .a(refine_sum_8),
    .b(refine_carry_8),
    .carry_in(1'b0),
    .sum(refined),
    .carry_out(unused_refined_carry)
  );

  assign unused_refined_low = refined[30:0];
  assign unused_refined_top = refined[58];

  // stage 9
  logic [26:0] root_9;
  logic [6:0]  half_9;
  logic [2:0]  special_9;

  always_ff @(posedge clk) begin
    root_9 <= refined[57:31];
    half_9 <= half_8;
    special_9 <= special_8;
  end

  // round Y1 x 2^(-26 - e'/2)
  logic [22:0] kept;
  logic        guard_bit;
  logic        sticky;
  logic [22:0] rounded;
  logic        rounded_carry;
  logic [7:0]  exponent;

  assign kept = root_9[26] ? root_9[25:3] : root_9[24:2];
  assign guard_bit = root_9[26] ? root_9[2] : root_9[1];
  assign sticky = root_9[26] ? (|root_9[1:0]) : root_9[0];

  arn_fp_adder #(
    .WIDTH(23)
  ) u_round (
    .a(kept),
    .b(23'd0),
    .carry_in(guard_bit & (sticky | kept[0])),
    .sum(rounded),
    .carry_out(rounded_carry)
  );

  assign exponent = 8'd196 - {1'b0, half_9} + {7'd0, root_9[26]} + {7'd0, rounded_carry};

  // stage 10
  logic [22:0] rounded_10;
  logic [7:0]  exponent_10;
  logic [2:0]  special_10;

  always_ff @(posedge clk) begin
    rounded_10 <= rounded;
    exponent_10 <= exponent;
    special_10 <= special_9;
  end

  // stage 11
  always_ff @(posedge clk) begin
    if (special_10[2]) begin
      r <= FP32_QNAN;
    end else if (special_10[1]) begin
      r <= 32'd0;
    end else if (special_10[0]) begin
      r <= FP32_INF;
    end else begin
      r <= {1'b0, exponent_10, rounded_10};
    end
  end

endmodule
