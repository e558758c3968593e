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

  // exponent tree: groups of up to four, sized so that about three groups remain
  function automatic int group_size(int count);
    return ((count + 2) / 3 > 4) ? 4 : (count + 2) / 3;
  endfunction

  function automatic int tree_count(int count, int level);
    int remaining;
    remaining = count;
    for (int step = 0; step < level; step++) begin
      if (remaining > 4) begin
        remaining = (remaining + group_size(remaining) - 1) / group_size(remaining);
      end else begin
        remaining = 1;
      end
    end
    return remaining;
  endfunction

  function automatic int tree_levels(int count);
    int levels;
    levels = 0;
    while (tree_count(count, levels) > 1) begin
      levels++;
    end
    return levels;
  endfunction

  // largest of four exponents, one-hot
  // One comparator per pair serves both members, and of equal exponents the last is taken.
  function automatic logic [3:0] largest(logic [3:0][7:0] value);
    logic [3:0] is_max;
    is_max = '1;
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        if (j < k && value[k] < value[j]) begin
          is_max[k] = 1'b0;
        end
        if (j > k && value[j] >= value[k]) begin
          is_max[k] = 1'b0;
        end
      end
    end
    return is_max;
  endfunction

  function automatic logic [7:0] select(logic [3:0] choice, logic [3:0][7:0] value);
    logic [7:0] result;
    result = 8'd0;
    for (int k = 0; k < 4; k++) begin
      result = result | (choice[k] ? value[k] : 8'd0);
    end
    return result;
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
  localparam int TREE_LEVELS = tree_levels(N);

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

  // special results, a nan or an infinity
  logic special;
  logic special_nan;

  assign special = (|is_nan) || (|is_inf);
  assign special_nan = |is_nan;

  // distances to the largest exponent
  // Above four operands the distances are registered, in the extra cycle of sum_latency.
  logic [N-1:0][7:0]  distance;
  logic [N-1:0][23:0] significand_a;
  logic [7:0]         exponent_max_a;
  logic               special_a;
  logic               special_nan_a;

  if (N <= 4) begin : g_direct
    // every pairwise difference at once, the largest exponent ties to the lowest index
    logic [N-1:0][N-1:0][7:0] difference;
    logic [N-1:0][N-1:0]      at_least;
    logic [N-1:0]             is_max;
    logic [7:0]               exponent_max;

    for (genvar j = 0; j < N; j++) begin : g_row
      for (genvar k = 0; k < N; k++) begin : g_column
        if (j != k) begin : g_pair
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
          if (j < k && 1'({at_least[j]} >> k)) begin
            is_max[k] = 1'b0;
          end
          if (j > k && !1'({at_least[k]} >> j)) begin
            is_max[k] = 1'b0;
          end
        end
        exponent_max = exponent_max | (is_max[k] ? exponent[k] : 8'd0);
      end
    end

    always_comb begin
      distance = '0;
      for (int k = 0; k < N; k++) begin
        for (int j = 0; j < N; j++) begin
          distance[k] = distance[k] | (is_max[j] ? 8'({difference[j]} >> 8 * k) : 8'd0);
        end
      end
    end

    assign significand_a = significand;
    assign exponent_max_a = exponent_max;
    assign special_a = special;
    assign special_nan_a = special_nan;
  end else begin : g_staged
    // largest exponent of each group, then of the last few group maxima
    // Each exponent drives the comparators of its own group only, which keeps the fanout
    // and the wires of a wide sum short.
    for (genvar level = 0; level < TREE_LEVELS; level++) begin : g_tree
      localparam int COUNT = tree_count(N, level);
      logic [COUNT-1:0][7:0] value;

      if (level == 0) begin : g_leaf
        assign value = exponent;
      end else begin : g_group
        localparam int ABOVE = tree_count(N, level - 1);
        localparam int GROUP = group_size(ABOVE);
        for (genvar group = 0; group < COUNT; group++) begin : g_member
          localparam int FIRST = GROUP * group;
          localparam int SIZE = (ABOVE - FIRST < GROUP) ? ABOVE - FIRST : GROUP;
          logic [3:0][7:0] member;
          logic [3:0]      is_max;

          for (genvar m = 0; m < 4; m++) begin : g_pad
            if (m < SIZE) begin : g_used
              assign member[m] = g_tree[level-1].value[FIRST+m];
            end else begin : g_empty
              assign member[m] = 8'd0;
            end
          end
          assign is_max = largest(member);
          assign value[group] = select(is_max, member);
        end
      end
    end

    // distances to every candidate of the last group
    // The subtractions run beside the last comparison, which then only selects a distance.
    localparam int LAST = tree_count(N, TREE_LEVELS - 1);
    logic [3:0][7:0]   candidate;
    logic [3:0]        is_top;
    logic [7:0]        exponent_max;
    logic [N-1:0][7:0] distance_comb;

    for (genvar m = 0; m < 4; m++) begin : g_candidate
      if (m < LAST) begin : g_used
        assign candidate[m] = g_tree[TREE_LEVELS-1].value[m];
      end else begin : g_empty
        assign candidate[m] = 8'd0;
      end
    end

    assign is_top = largest(candidate);
    assign exponent_max = select(is_top, candidate);

    for (genvar k = 0; k < N; k++) begin : g_distance
      logic [3:0][7:0] option;
      logic [3:0]      unused_carry;

      for (genvar m = 0; m < 4; m++) begin : g_option
        if (m < LAST) begin : g_used
          arn_fp_adder #(
            .WIDTH(8)
          ) u_distance (
            .a(candidate[m]),
            .b(~exponent[k]),
            .carry_in(1'b1),
            .sum(option[m]),
            .carry_out(unused_carry[m])
          );
        end else begin : g_empty
          assign option[m] = 8'd0;
          assign unused_carry[m] = 1'b0;
        end
      end
      assign distance_comb[k] = select(is_top, option);
    end

    // Every distance of 64 or more shifts an operand out of the window and cuts it, so
    // such distances are held at 63 and the two upper bits need no register.
    if (WINDOW > 63) begin : g_window_check
      $error("arn_fp_sum: held distances need a window of at most 63 places");
    end

    logic [N-1:0][7:0] distance_held;

    for (genvar k = 0; k < N; k++) begin : g_hold
      assign distance_held[k] = {2'b00, distance_comb[k][5:0] | {6{|distance_comb[k][7:6]}}};
    end

    // stage 1
    always_ff @(posedge clk) begin
      distance <= distance_held;
      significand_a <= significand;
      exponent_max_a <= exponent_max;
      special_a <= special;
      special_nan_a <= special_nan;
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
  logic             special_nan_b;

  always_ff @(posedge clk) begin
    partial_sum_b <= partial_sum;
    partial_carry_b <= partial_carry;
    sticky_b <= |cut;
    exponent_max_b <= exponent_max_a;
    special_b <= special_a;
    special_nan_b <= special_nan_a;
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

  // zero test of the bits below the guard bit, from the carry-save form
  // The low bits of a sum are zero exactly when every half sum equals the OR of the two
  // bits one place below, so the test runs beside the adder.
  localparam int LOW_TOP = WINDOW - 26 + CARRY_BITS;
  logic [LOW_TOP:0] low_zero;

  assign low_zero[0] = !(partial_sum_b[0] ^ partial_carry_b[0]);
  for (genvar i = 1; i <= LOW_TOP; i++) begin : g_zero
    assign low_zero[i] = (partial_sum_b[i] ^ partial_carry_b[i]) == (partial_sum_b[i-1] | partial_carry_b[i-1]);
  end

  logic [CARRY_BITS:0][22:0] kept_at;
  logic [CARRY_BITS:0]       round_up_at;

  for (genvar place = 0; place <= CARRY_BITS; place++) begin : g_place
    localparam int LEAD = WINDOW - 1 + place;
    assign kept_at[place] = total[LEAD-1 -: 23];
    assign round_up_at[place] = total[LEAD-24] & (total[LEAD-23] | !(&low_zero[LEAD-25:0]) | sticky_b);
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
  logic                special_nan_c;

  always_ff @(posedge clk) begin
    kept_c <= kept;
    round_up_c <= round_up;
    carry_places_c <= carry_places;
    is_zero_c <= exponent_max_b == 8'd0;
    exponent_max_c <= exponent_max_b;
    special_c <= special_b;
    special_nan_c <= special_nan_b;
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
      result = special_nan_c ? FP32_QNAN : FP32_INF;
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
