module arn_fp_sum
  import arn_pkg::*;
#(
  parameter int N = 8
) (
  input  logic            clk,
  input  logic [N*32-1:0] x,
  output logic [31:0]     sum
);

  function automatic logic [4:0] trailing_zeros(logic [23:0] value);
    logic [31:0] valid;
    logic [31:0][4:0] count;
    valid = {8'hff, value};
    count = '0;
    for (int level = 0; level < 5; level++) begin
      for (int group = 0; group < (16 >> level); group++) begin
        if (valid[2*group]) begin
          count[group] = count[2*group];
        end else begin
          count[group] = count[2*group+1] | (5'd1 << level);
        end
        valid[group] = valid[2*group] | valid[2*group+1];
      end
    end
    return count[0];
  endfunction

  function automatic int bits_for(int count);
    int width;
    width = 0;
    while ((1 << width) < count) begin
      width++;
    end
    return width;
  endfunction

  // Every operand is aligned to the largest exponent and cut GUARD places below that
  // operand's LSB, and whatever is cut only sets a sticky bit. A carry out of the cut
  // bits needs two cut operands and a run of ones in the kept sum from the cut up to
  // the rounding bit. Up to four operands cannot form such a run in 56 places, so the
  // sum is exact for N <= 4. More operands can, so there the window is 32 places and
  // only sums built to hold such a run can differ from the exact rounding.
  localparam int GUARD = (N <= 4) ? 56 : 32;
  localparam int CARRY_BITS = bits_for(N);
  localparam int WINDOW = 24 + GUARD;
  localparam int TOTAL = WINDOW + CARRY_BITS;
  localparam int PLACE_BITS = bits_for(CARRY_BITS + 1);

  // operand fields, sign bits taken as 0
  logic [N-1:0][7:0]  exponent;
  logic [N-1:0][23:0] significand;
  logic [N-1:0]       is_nan;
  logic [N-1:0]       is_inf;
  logic [N-1:0]       unused_sign;

  for (genvar k = 0; k < N; k++) begin : g_field
    assign exponent[k] = x[32*k+23 +: 8];
    assign significand[k] = (exponent[k] == 8'd0) ? 24'd0 : {1'b1, x[32*k +: 23]};
    assign is_nan[k] = (exponent[k] == 8'hff) && (x[32*k +: 23] != 23'd0);
    assign is_inf[k] = (exponent[k] == 8'hff) && (x[32*k +: 23] == 23'd0);
    assign unused_sign[k] = x[32*k+31];
  end

  // largest exponent, ties to the lowest index
  logic [N-1:0][N-1:0][7:0] difference;
  logic [N-1:0][N-1:0]      at_least;
  logic [N-1:0]             is_max;
  logic [7:0]               exponent_max;

  for (genvar j = 0; j < N; j++) begin : g_row
    for (genvar k = 0; k < N; k++) begin : g_column
      if (j != k && (j < k || N <= 4)) begin : g_pair
        arn_fp_adder #(
          .WIDTH(8)
        ) u_difference (
          .a(exponent[j]),
          .b(~exponent[k]),
          .carry_in(1'b1),
          .sum(difference[j][k]),
          .carry_out(at_least[j][k])
        );
      end else begin : g_none
        assign difference[j][k] = 8'd0;
        assign at_least[j][k] = 1'b1;
      end
    end
  end

  always_comb begin
    is_max = '1;
    exponent_max = 8'd0;
    for (int k = 0; k < N; k++) begin
      for (int j = 0; j < N; j++) begin
        if (j < k && at_least[j][k]) begin
          is_max[k] = 1'b0;
        end
        if (j > k && !at_least[k][j]) begin
          is_max[k] = 1'b0;
        end
      end
      exponent_max = exponent_max | (is_max[k] ? exponent[k] : 8'd0);
    end
  end

  logic special;
  logic [31:0] special_value;

  assign special = (|is_nan) || (|is_inf);
  assign special_value = (|is_nan) ? FP32_QNAN : FP32_INF;

  // distances to the largest exponent
  // Above four operands the distances are registered, in the extra cycle of sum_latency.
  logic [N-1:0][7:0]  distance;
  logic [N-1:0][23:0] significand_a;
  logic [7:0]         exponent_max_a;
  logic               special_a;
  logic [31:0]        special_value_a;

  if (N <= 4) begin : g_direct
    always_comb begin
      distance = '0;
      for (int k = 0; k < N; k++) begin
        for (int j = 0; j < N; j++) begin
          distance[k] = distance[k] | (is_max[j] ? difference[j][k] : 8'd0);
        end
      end
    end

    assign significand_a = significand;
    assign exponent_max_a = exponent_max;
    assign special_a = special;
    assign special_value_a = special_value;
  end else begin : g_staged
    logic [N-1:0][7:0] distance_comb;
    logic [N-1:0]      unused_carry;
    logic              unused_difference;

    assign unused_difference = ^difference;

    for (genvar k = 0; k < N; k++) begin : g_distance
      arn_fp_adder #(
        .WIDTH(8)
      ) u_distance (
        .a(exponent_max),
        .b(~exponent[k]),
        .carry_in(1'b1),
        .sum(distance_comb[k]),
        .carry_out(unused_carry[k])
      );
    end

    // stage 1
    always_ff @(posedge clk) begin
      distance <= distance_comb;
      significand_a <= significand;
      exponent_max_a <= exponent_max;
      special_a <= special;
      special_value_a <= special_value;
    end
  end

  // alignment and sticky
  // An operand has cut bits when its distance exceeds GUARD plus its trailing zeros.
  logic [N-1:0][TOTAL-1:0] aligned;
  logic [N-1:0]            cut;

  for (genvar k = 0; k < N; k++) begin : g_align
    logic [WINDOW-1:0] shifted;
    logic [7:0]        kept_places;

    assign shifted = {significand_a[k], {GUARD{1'b0}}} >> distance[k];
    assign aligned[k] = {{CARRY_BITS{1'b0}}, shifted};
    assign kept_places = 8'(GUARD) + {3'd0, trailing_zeros(significand_a[k])};
    assign cut[k] = significand_a[k][23] && (distance[k] > kept_places);
  end

  logic [TOTAL-1:0] partial_sum;
  logic [TOTAL-1:0] partial_carry;

  arn_fp_csa_tree #(
    .ROWS(N),
    .WIDTH(TOTAL)
  ) u_tree (
    .rows(aligned),
    .sum(partial_sum),
    .carry(partial_carry)
  );

  // carry-save stage
  logic [TOTAL-1:0] partial_sum_b;
  logic [TOTAL-1:0] partial_carry_b;
  logic             sticky_b;
  logic [7:0]       exponent_max_b;
  logic             special_b;
  logic [31:0]      special_value_b;

  always_ff @(posedge clk) begin
    partial_sum_b <= partial_sum;
    partial_carry_b <= partial_carry;
    sticky_b <= |cut;
    exponent_max_b <= exponent_max_a;
    special_b <= special_a;
    special_value_b <= special_value_a;
  end

  // leading one
  // The sum never cancels, so its leading one lies in the top CARRY_BITS + 1 places.
  logic [TOTAL-1:0]      total;
  logic                  unused_total_carry;
  logic [PLACE_BITS-1:0] carry_places;
  logic [22:0]           kept;
  logic                  round_up;

  arn_fp_adder #(
    .WIDTH(TOTAL)
  ) u_adder (
    .a(partial_sum_b),
    .b(partial_carry_b),
    .carry_in(1'b0),
    .sum(total),
    .carry_out(unused_total_carry)
  );

  logic [CARRY_BITS:0][22:0] kept_at;
  logic [CARRY_BITS:0]       round_up_at;

  for (genvar place = 0; place <= CARRY_BITS; place++) begin : g_place
    localparam int LEAD = WINDOW - 1 + place;
    assign kept_at[place] = total[LEAD-1 -: 23];
    assign round_up_at[place] = total[LEAD-24] & (total[LEAD-23] | (|total[LEAD-25:0]) | sticky_b);
  end

  always_comb begin
    carry_places = '0;
    for (int place = 1; place <= CARRY_BITS; place++) begin
      if (total[WINDOW-1+place]) begin
        carry_places = PLACE_BITS'(place);
      end
    end
  end

  assign kept = kept_at[carry_places];
  assign round_up = round_up_at[carry_places];

  // normalize stage
  logic [22:0]         kept_c;
  logic                round_up_c;
  logic [PLACE_BITS-1:0] carry_places_c;
  logic                is_zero_c;
  logic [7:0]          exponent_max_c;
  logic                special_c;
  logic [31:0]         special_value_c;

  always_ff @(posedge clk) begin
    kept_c <= kept;
    round_up_c <= round_up;
    carry_places_c <= carry_places;
    is_zero_c <= exponent_max_b == 8'd0;
    exponent_max_c <= exponent_max_b;
    special_c <= special_b;
    special_value_c <= special_value_b;
  end

  // round
  // No result falls below the largest operand, so none is flushed.
  logic [22:0] fraction;
  logic        fraction_carry;
  logic [9:0]  exponent_out;
  logic [31:0] result;

  arn_fp_adder #(
    .WIDTH(23)
  ) u_round (
    .a(kept_c),
    .b(23'd0),
    .carry_in(round_up_c),
    .sum(fraction),
    .carry_out(fraction_carry)
  );

  assign exponent_out = {2'b00, exponent_max_c} + 10'(carry_places_c) + {9'd0, fraction_carry};

  always_comb begin
    if (special_c) begin
      result = special_value_c;
    end else if (is_zero_c) begin
      result = 32'd0;
    end else if (exponent_out >= 10'd255) begin
      result = FP32_INF;
    end else begin
      result = {1'b0, exponent_out[7:0], fraction};
    end
  end

  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
