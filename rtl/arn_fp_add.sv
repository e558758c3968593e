module arn_fp_add
  import arn_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // An operand loses bits only when it lies more than three places below the other, and
  // then the sum is above half the larger operand, so three guard places with the dropped
  // bits ORed into the last keep the sum inside its exact rounding interval.
  localparam int GUARD = 3;
  localparam int WINDOW = 24 + GUARD;
  localparam int TOTAL = WINDOW + 1;
  localparam int SIGNIFICAND = 24;
  localparam int TZ_BITS = 5;

  function automatic logic [TZ_BITS-1:0] trailing_zeros(logic [SIGNIFICAND-1:0] value);
    logic [(1 << TZ_BITS)-1:0] valid;
    logic [(1 << TZ_BITS)-1:0][TZ_BITS-1:0] count;
    valid = '1;
    valid[SIGNIFICAND-1:0] = value;
    count = '0;
    for (int level = 0; level < TZ_BITS; level++) begin
      for (int group = 0; group < ((1 << TZ_BITS) >> (level + 1)); group++) begin
        if (valid[2*group]) begin
          count[group] = count[2*group];
        end else begin
          count[group] = count[2*group+1] | (TZ_BITS'(1) << level);
        end
        valid[group] = valid[2*group] | valid[2*group+1];
      end
    end
    return count[0];
  endfunction

  function automatic logic [5:0] leading_zeros(logic [63:0] value);
    logic [63:0] valid;
    logic [63:0][5:0] count;
    valid = value;
    count = '0;
    for (int level = 0; level < 6; level++) begin
      for (int group = 0; group < (32 >> level); group++) begin
        if (valid[2*group+1]) begin
          count[group] = count[2*group+1];
        end else begin
          count[group] = count[2*group] | (6'd1 << level);
        end
        valid[group] = valid[2*group+1] | valid[2*group];
      end
    end
    return count[0];
  endfunction

  // operand fields
  logic [1:0][31:0] operand;
  logic [1:0][7:0]  exponent;
  logic [1:0][23:0] significand;
  logic [1:0]       negative;
  logic [1:0]       is_nan;
  logic [1:0]       is_inf;

  assign operand = {b, a};

  for (genvar k = 0; k < 2; k++) begin : g_field
    assign exponent[k] = operand[k][30:23];
    assign significand[k] = (exponent[k] == 8'd0) ? 24'd0 : {1'b1, operand[k][22:0]};
    assign negative[k] = operand[k][31];
    assign is_nan[k] = (exponent[k] == 8'hff) && (operand[k][22:0] != 23'd0);
    assign is_inf[k] = (exponent[k] == 8'hff) && (operand[k][22:0] == 23'd0);
  end

  // alignment to the larger exponent
  logic [1:0][7:0]        difference;
  logic [1:0]             at_least;
  logic [1:0][WINDOW-1:0] aligned;
  logic [7:0]             exponent_max;

  for (genvar k = 0; k < 2; k++) begin : g_difference
    arn_fp_adder #(
      .WIDTH(8)
    ) u_difference (
      .a(exponent[k]),
      .b(~exponent[1-k]),
      .carry_in(1'b1),
      .sum(difference[k]),
      .carry_out(at_least[k])
    );
  end

  assign exponent_max = at_least[0] ? exponent[0] : exponent[1];

  for (genvar k = 0; k < 2; k++) begin : g_align
    logic [7:0]        distance;
    logic [WINDOW-1:0] shifted;
    logic [7:0]        kept_places;
    logic              cut;

    // cut bits exist when the distance exceeds GUARD plus the trailing zeros
    assign distance = at_least[k] ? 8'd0 : difference[1-k];
    assign shifted = {significand[k], {GUARD{1'b0}}} >> distance;
    assign kept_places = 8'(GUARD) + {3'd0, trailing_zeros(significand[k])};
    assign cut = significand[k][23] && (distance > kept_places);
    assign aligned[k] = {shifted[WINDOW-1:1], shifted[0] | cut};
  end

  // special results
  logic        positive_inf;
  logic        negative_inf;
  logic        special;
  logic [31:0] special_value;

  assign positive_inf = |(is_inf & ~negative);
  assign negative_inf = |(is_inf & negative);

  always_comb begin
    special = 1'b1;
    if ((|is_nan) || (positive_inf && negative_inf)) begin
      special_value = FP32_QNAN;
    end else if (positive_inf) begin
      special_value = FP32_INF;
    end else if (negative_inf) begin
      special_value = {1'b1, FP32_INF[30:0]};
    end else begin
      special = 1'b0;
      special_value = 32'd0;
    end
  end

  // stage 1
  logic [1:0][WINDOW-1:0] aligned_1;
  logic [1:0]             negative_1;
  logic [7:0]             exponent_max_1;
  logic                   special_1;
  logic [31:0]            special_value_1;

  always_ff @(posedge clk) begin
    aligned_1 <= aligned;
    negative_1 <= negative;
    exponent_max_1 <= exponent_max;
    special_1 <= special;
    special_value_1 <= special_value;
  end

  // signed sum in both polarities
  // Negative terms enter as ones' complement, and their count is added as a small row.
  logic [1:0][TOTAL:0] term;
  logic [1:0]          negatives;
  logic [2:0][TOTAL:0] positive_rows;
  logic [2:0][TOTAL:0] negative_rows;
  logic [TOTAL:0]      positive_sum;
  logic [TOTAL:0]      positive_carry;
  logic [TOTAL:0]      negative_sum;
  logic [TOTAL:0]      negative_carry;
  logic [TOTAL:0]      total;
  logic [TOTAL:0]      flipped;
  logic [TOTAL-1:0]    magnitude;
  logic                unused_flipped_sign;
  logic                unused_positive_carry;
  logic                unused_negative_carry;

  for (genvar k = 0; k < 2; k++) begin : g_term
    assign term[k] = negative_1[k] ? ~{2'b00, aligned_1[k]} : {2'b00, aligned_1[k]};
    assign positive_rows[k] = term[k];
    assign negative_rows[k] = ~term[k];
  end

  assign negatives = {1'b0, negative_1[0]} + {1'b0, negative_1[1]};
  assign positive_rows[2] = {{(TOTAL-1){1'b0}}, negatives};
  assign negative_rows[2] = {{(TOTAL-1){1'b0}}, 2'd2 - negatives};

  arn_fp_csa_tree #(
    .ROWS(3),
    .WIDTH(TOTAL + 1)
  ) u_positive_tree (
    .rows(positive_rows),
    .sum(positive_sum),
    .carry(positive_carry)
  );

  arn_fp_csa_tree #(
    .ROWS(3),
    .WIDTH(TOTAL + 1)
  ) u_negative_tree (
    .rows(negative_rows),
    .sum(negative_sum),
    .carry(negative_carry)
  );

  arn_fp_adder #(
    .WIDTH(TOTAL + 1)
  ) u_positive_adder (
    .a(positive_sum),
    .b(positive_carry),
    .carry_in(1'b0),
    .sum(total),
    .carry_out(unused_positive_carry)
  );

  arn_fp_adder #(
    .WIDTH(TOTAL + 1)
  ) u_negative_adder (
    .a(negative_sum),
    .b(negative_carry),
    .carry_in(1'b0),
    .sum(flipped),
    .carry_out(unused_negative_carry)
  );

  assign magnitude = total[TOTAL] ? flipped[TOTAL-1:0] : total[TOTAL-1:0];
  assign unused_flipped_sign = flipped[TOTAL];

  // leading zeros
  // Both polarities are counted, so the count does not wait for the sign.
  logic [5:0] shift_left;
  logic [5:0] shift_positive;
  logic [5:0] shift_negative;

  assign shift_positive = leading_zeros({total[TOTAL-1:0], {(64 - TOTAL){1'b1}}});
  assign shift_negative = leading_zeros({flipped[TOTAL-1:0], {(64 - TOTAL){1'b1}}});
  assign shift_left = total[TOTAL] ? shift_negative : shift_positive;

  // stage 2
  logic [TOTAL-1:0] magnitude_2;
  logic [5:0]       shift_left_2;
  logic             negative_2;
  logic [7:0]       exponent_max_2;
  logic             special_2;
  logic [31:0]      special_value_2;

  always_ff @(posedge clk) begin
    magnitude_2 <= magnitude;
    shift_left_2 <= shift_left;
    negative_2 <= total[TOTAL];
    exponent_max_2 <= exponent_max_1;
    special_2 <= special_1;
    special_value_2 <= special_value_1;
  end

  // normalize and round
  // The exponent is formed for both outcomes of the rounding carry.
  logic [TOTAL-1:0] normalized;
  logic             guard_bit;
  logic             sticky;
  logic [22:0]      fraction;
  logic             fraction_carry;
  logic [9:0]       exponent_low;
  logic [9:0]       exponent_high;
  logic             zero_low;
  logic             zero_high;
  logic             overflow_low;
  logic             overflow_high;
  logic             flush;
  logic             overflow;
  logic [31:0]      result;

  assign normalized = magnitude_2 << shift_left_2;
  assign guard_bit = normalized[TOTAL-25];
  assign sticky = |normalized[TOTAL-26:0];

  arn_fp_adder #(
    .WIDTH(23)
  ) u_round (
    .a(normalized[TOTAL-2:TOTAL-24]),
    .b(23'd0),
    .carry_in(guard_bit & (sticky | normalized[TOTAL-24])),
    .sum(fraction),
    .carry_out(fraction_carry)
  );

  assign exponent_low = {2'b00, exponent_max_2} + 10'd1 - {4'd0, shift_left_2};
  assign exponent_high = {2'b00, exponent_max_2} + 10'd2 - {4'd0, shift_left_2};
  assign zero_low = exponent_low[9] || exponent_low == 10'd0;
  assign zero_high = exponent_high[9] || exponent_high == 10'd0;
  assign overflow_low = !exponent_low[9] && exponent_low >= 10'd255;
  assign overflow_high = !exponent_high[9] && exponent_high >= 10'd255;
  assign flush = (magnitude_2 == '0) || (fraction_carry ? zero_high : zero_low);
  assign overflow = fraction_carry ? overflow_high : overflow_low;

  always_comb begin
    if (special_2) begin
      result = special_value_2;
    end else if (flush) begin
      result = 32'd0;
    end else if (overflow) begin
      result = {negative_2, FP32_INF[30:0]};
    end else begin
      result = {negative_2, fraction_carry ? exponent_high[7:0] : exponent_low[7:0], fraction};
    end
  end

  // stage 3
  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
