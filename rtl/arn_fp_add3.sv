module arn_fp_add3
  import arn_pkg::*;
(
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic [15:0] c,
  output logic [31:0] sum
);

  // If the window cuts an operand, either two are cut and both lie below 2^(emax-28), too
  // small to move the largest off its own value, or one is and the other two sum to zero
  // or to at least 2^(emax-8), which puts the rounding point at most 26 places below the
  // largest operand's LSB, so 28 places with the cut bits ORed into the last keep the sum
  // inside its exact rounding interval. A pair that cancels exactly is taken aside and
  // gives the third operand unchanged, because that operand may be the one the window cut.
  localparam int GUARD = 28;
  localparam int WINDOW = 8 + GUARD;
  localparam int TOTAL = WINDOW + 2;
  localparam int SIGNIFICAND = 8;
  localparam int TZ_BITS = 3;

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
  logic [2:0][15:0] operand;
  logic [2:0][7:0]  exponent;
  logic [2:0][7:0]  significand;
  logic [2:0]       is_nan;
  logic [2:0]       is_inf;

  assign operand = {c, b, a};

  for (genvar k = 0; k < 3; k++) begin : g_field
    assign exponent[k] = operand[k][14:7];
    assign significand[k] = (exponent[k] == 8'd0) ? 8'd0 : {1'b1, operand[k][6:0]};
    assign is_nan[k] = (exponent[k] == 8'hff) && (operand[k][6:0] != 7'd0);
    assign is_inf[k] = (exponent[k] == 8'hff) && (operand[k][6:0] == 7'd0);
  end

  // alignment to the largest exponent
  // Every pairwise difference is formed at once to keep the exponent path short.
  logic [2:0][2:0][7:0]   difference;
  logic [2:0][2:0]        at_least;
  logic [2:0][WINDOW-1:0] aligned;
  logic [7:0]             exponent_max;

  for (genvar x = 0; x < 3; x++) begin : g_row
    for (genvar y = 0; y < 3; y++) begin : g_column
      if (x != y) begin : g_pair
        arn_fp_adder #(
          .WIDTH(8)
        ) u_difference (
          .a(exponent[x]),
          .b(~exponent[y]),
          .carry_in(1'b1),
          .sum(difference[x][y]),
          .carry_out(at_least[x][y])
        );
      end else begin : g_same
        assign difference[x][y] = 8'd0;
        assign at_least[x][y] = 1'b1;
      end
    end
  end

  always_comb begin
    if (at_least[0][1] && at_least[0][2]) begin
      exponent_max = exponent[0];
    end else if (at_least[1][2]) begin
      exponent_max = exponent[1];
    end else begin
      exponent_max = exponent[2];
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_align
    localparam int J = (k + 1) % 3;
    localparam int L = (k + 2) % 3;
    logic [7:0]        distance;
    logic [WINDOW-1:0] shifted;
    logic [7:0]        kept_places;
    logic              cut;

    always_comb begin
      if (at_least[k][J] && at_least[k][L]) begin
        distance = 8'd0;
      end else if (at_least[J][L]) begin
        distance = difference[J][k];
      end else begin
        distance = difference[L][k];
      end
    end

    // cut bits exist when the distance exceeds GUARD plus the trailing zeros
    assign shifted = {significand[k], {GUARD{1'b0}}} >> distance;
    assign kept_places = 8'(GUARD) + {5'd0, trailing_zeros(significand[k])};
    assign cut = significand[k][7] && (distance > kept_places);
    assign aligned[k] = {shifted[WINDOW-1:1], shifted[0] | cut};
  end

  // special results
  logic        any_nan;
  logic        positive_inf;
  logic        negative_inf;
  logic        cancel_ab;
  logic        cancel_ac;
  logic        cancel_bc;
  logic [15:0] survivor;
  logic        special;
  logic [31:0] special_value;

  assign any_nan = |is_nan;
  assign positive_inf = |(is_inf & ~{c[15], b[15], a[15]});
  assign negative_inf = |(is_inf & {c[15], b[15], a[15]});
  assign cancel_ab = (a[14:0] == b[14:0]) && (a[15] != b[15]);
  assign cancel_ac = (a[14:0] == c[14:0]) && (a[15] != c[15]);
  assign cancel_bc = (b[14:0] == c[14:0]) && (b[15] != c[15]);

  always_comb begin
    if (cancel_ab) begin
      survivor = c;
    end else if (cancel_ac) begin
      survivor = b;
    end else begin
      survivor = a;
    end
  end

  always_comb begin
    special = 1'b1;
    if (any_nan || (positive_inf && negative_inf)) begin
      special_value = FP32_QNAN;
    end else if (positive_inf) begin
      special_value = FP32_INF;
    end else if (negative_inf) begin
      special_value = {1'b1, FP32_INF[30:0]};
    end else if (cancel_ab || cancel_ac || cancel_bc) begin
      special_value = (survivor[14:7] == 8'd0) ? 32'd0 : {survivor, 16'h0000};
    end else begin
      special = 1'b0;
      special_value = 32'd0;
    end
  end

  // stage 1
  logic [2:0][WINDOW-1:0] aligned_1;
  logic [2:0]             negative_1;
  logic [7:0]             exponent_max_1;
  logic                   special_1;
  logic [31:0]            special_value_1;

  always_ff @(posedge clk) begin
    aligned_1 <= aligned;
    negative_1 <= {c[15], b[15], a[15]};
    exponent_max_1 <= exponent_max;
    special_1 <= special;
    special_value_1 <= special_value;
  end

  // signed sum in both polarities
  // Negative terms enter as ones' complement, and their count is added as a small row.
  logic [2:0][TOTAL:0] term;
  logic [1:0]          negatives;
  logic [3:0][TOTAL:0] positive_rows;
  logic [3:0][TOTAL:0] negative_rows;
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

  for (genvar k = 0; k < 3; k++) begin : g_term
    assign term[k] = negative_1[k] ? ~{3'b000, aligned_1[k]} : {3'b000, aligned_1[k]};
    assign positive_rows[k] = term[k];
    assign negative_rows[k] = ~term[k];
  end

  assign negatives = {1'b0, negative_1[0]} + {1'b0, negative_1[1]} + {1'b0, negative_1[2]};
  assign positive_rows[3] = {{(TOTAL-1){1'b0}}, negatives};
  assign negative_rows[3] = {{(TOTAL-1){1'b0}}, 2'd3 - negatives};

  arn_fp_csa_tree #(
    .ROWS(4),
    .WIDTH(TOTAL + 1)
  ) u_positive_tree (
    .rows(positive_rows),
    .sum(positive_sum),
    .carry(positive_carry)
  );

  arn_fp_csa_tree #(
    .ROWS(4),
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

  assign exponent_low = {2'b00, exponent_max_2} + 10'd2 - {4'd0, shift_left_2};
  assign exponent_high = {2'b00, exponent_max_2} + 10'd3 - {4'd0, shift_left_2};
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
