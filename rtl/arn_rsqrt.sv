module arn_rsqrt
  import arn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] s,
  output logic        busy,
  output logic        done,
  output logic [31:0] r
);

  // The four products of the seed and the Newton-Raphson step depend on each other, so they
  // share one multiplier of two stages and follow each other every second cycle. The unit
  // takes one operand at a time and ignores start while busy. The result is ready ten cycles
  // after start, and done follows RSQRT_LATENCY cycles after start, which must be 10 or more.
  localparam int STEPS = RSQRT_LATENCY - 1;
  localparam int A_BITS = 25;
  localparam int B_BITS = 34;
  localparam int P_BITS = A_BITS + B_BITS;
  localparam int DIGITS = A_BITS / 2 + 1;

  // Each radix-4 digit row carries an inverted sign bit in place of its sign extension, and
  // this constant takes back the extra weight.
  function automatic logic [P_BITS-1:0] sign_offset();
    logic [P_BITS-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (P_BITS'(1) << (B_BITS + 1 + 2 * i));
    end
    return total;
  endfunction

  localparam logic [P_BITS-1:0] SIGN_OFFSET = sign_offset();

  logic             accept;
  logic [STEPS-1:0] step;

  // operand fields, sign taken as 0
  logic [7:0]  biased;
  logic [22:0] fraction;
  logic        odd;
  logic        unused_sign;
  logic        is_nan;
  logic        is_inf;
  logic        is_tiny;

  assign biased = s[30:23];
  assign fraction = s[22:0];
  assign odd = biased[0];
  assign unused_sign = s[31];
  assign is_nan = (biased == 8'hff) && (fraction != 23'd0);
  assign is_inf = (biased == 8'hff) && (fraction == 23'd0);
  assign is_tiny = biased < 8'd14;

  // sequence
  assign accept = start & ~busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      step <= {step[STEPS-2:0], accept};
      busy <= accept | (busy & ~step[STEPS-1]);
      done <= step[STEPS-1];
    end
  end

  // seed interval
  logic [24:0] interval_start;
  logic [24:0] interval_stop;
  logic [24:0] width;
  logic        unused_width_carry;
  logic [7:0]  unused_width;

  arn_rsqrt_table u_table (
    .index({odd, fraction[22:17]}),
    .start(interval_start),
    .stop (interval_stop)
  );

  arn_fp_adder #(
    .WIDTH(25)
  ) u_width (
    .a        (interval_start),
    .b        (~interval_stop),
    .carry_in (1'b1),
    .sum      (width),
    .carry_out(unused_width_carry)
  );

  // the interval width is below 2^17 for every index
  assign unused_width = width[24:17];

  // operand fields kept for the later steps
  logic        field_clock;
  logic [24:0] start_value;
  logic [24:0] mean;
  logic [6:0]  half;
  logic [2:0]  special;

  arn_clock_gate u_field_gate (
    .clk    (clk),
    .enable (accept),
    .scan_en(scan_en),
    .gclk   (field_clock)
  );

  always_ff @(posedge field_clock) begin
    start_value <= interval_start;
    mean <= odd ? {1'b1, fraction, 1'b0} : {1'b0, 1'b1, fraction};
    half <= biased[7:1];
    special <= {is_nan, is_inf, is_tiny};
  end

  // shared multiplier, radix-4 partial products and carry-save tree
  logic              operand_load;
  logic              operand_clock;
  logic [A_BITS-1:0] operand_a;
  logic [B_BITS-1:0] operand_b;
  logic [A_BITS-1:0] operand_a_next;
  logic [B_BITS-1:0] operand_b_next;
  logic [A_BITS+1:0] recoded;
  logic [DIGITS-1:0] negative;
  logic [P_BITS-1:0] sign_row;
  logic [DIGITS:0][P_BITS-1:0] product_rows;
  logic [P_BITS-1:0] tree_sum;
  logic [P_BITS-1:0] tree_carry;
  logic              tree_clock;
  logic [P_BITS-1:0] partial_sum;
  logic [P_BITS-1:0] partial_carry;

  assign recoded = {1'b0, operand_a, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic            one;
    logic            two;
    logic [B_BITS:0] magnitude;

    assign one = recoded[2*i+1] ^ recoded[2*i];
    assign two = (recoded[2*i+2] & ~recoded[2*i+1] & ~recoded[2*i]) | (~recoded[2*i+2] & recoded[2*i+1] & recoded[2*i]);
    assign negative[i] = recoded[2*i+2];
    assign magnitude = ({(B_BITS + 1){one}} & {1'b0, operand_b}) | ({(B_BITS + 1){two}} & {operand_b, 1'b0});
    assign product_rows[i] = P_BITS'({~negative[i], magnitude ^ {(B_BITS + 1){negative[i]}}}) << (2 * i);
  end

  // the plus one of every negative row, and the sign offset
  always_comb begin
    sign_row = SIGN_OFFSET;
    for (int i = 0; i < DIGITS; i++) begin
      sign_row[2*i] = negative[i];
    end
  end

  assign product_rows[DIGITS] = sign_row;

  arn_fp_csa_tree #(
    .ROWS (DIGITS + 1),
    .WIDTH(P_BITS)
  ) u_tree (
    .rows (product_rows),
    .sum  (tree_sum),
    .carry(tree_carry)
  );

  arn_clock_gate u_tree_gate (
    .clk    (clk),
    .enable (step[0] | step[2] | step[4] | step[6]),
    .scan_en(scan_en),
    .gclk   (tree_clock)
  );

  always_ff @(posedge tree_clock) begin
    partial_sum <= tree_sum;
    partial_carry <= tree_carry;
  end

  // product
  logic [P_BITS-1:0] product;
  logic              unused_product_carry;
  logic [15:0]       unused_product_low;
  logic              unused_product_top;

  arn_fp_adder #(
    .WIDTH(P_BITS)
  ) u_product (
    .a        (partial_sum),
    .b        (partial_carry),
    .carry_in (1'b0),
    .sum      (product),
    .carry_out(unused_product_carry)
  );

  assign unused_product_low = product[15:0];
  assign unused_product_top = product[P_BITS-1];

  // seed Y0 = A - ((A - B) u >> 17)
  logic [24:0] seed;
  logic        unused_seed_carry;
  logic        seed_clock;
  logic [24:0] seed_value;

  arn_fp_adder #(
    .WIDTH(25)
  ) u_seed (
    .a        (start_value),
    .b        (~{8'd0, product[33:17]}),
    .carry_in (1'b1),
    .sum      (seed),
    .carry_out(unused_seed_carry)
  );

  arn_clock_gate u_seed_gate (
    .clk    (clk),
    .enable (step[1]),
    .scan_en(scan_en),
    .gclk   (seed_clock)
  );

  always_ff @(posedge seed_clock) begin
    seed_value <= seed;
  end

  // V = 3 x 2^32 - (X Q >> 23), between 2^33 - 2^18 and 2^33 + 2^9
  logic [33:0] correction;
  logic        unused_correction_carry;

  arn_fp_adder #(
    .WIDTH(34)
  ) u_correction (
    .a        (34'h3_0000_0000),
    .b        (~{1'b0, product[55:23]}),
    .carry_in (1'b1),
    .sum      (correction),
    .carry_out(unused_correction_carry)
  );

  // operands of the next product: (A - B) u, Y0 Y0, X Q with Q = Y0^2 >> 16, Y0 V
  assign operand_load = accept | step[1] | step[3] | step[5];

  always_comb begin
    if (step[1]) begin
      operand_a_next = seed;
      operand_b_next = {9'd0, seed};
    end else if (step[3]) begin
      operand_a_next = mean;
      operand_b_next = {1'b0, product[48:16]};
    end else if (step[5]) begin
      operand_a_next = seed_value;
      operand_b_next = correction;
    end else begin
      operand_a_next = {8'd0, width[16:0]};
      operand_b_next = {17'd0, fraction[16:0]};
    end
  end

  arn_clock_gate u_operand_gate (
    .clk    (clk),
    .enable (operand_load),
    .scan_en(scan_en),
    .gclk   (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand_a <= operand_a_next;
    operand_b <= operand_b_next;
  end

  // Y1 = Y0 V >> 31, in (2^25, 2^26]
  logic        root_clock;
  logic [26:0] root;

  arn_clock_gate u_root_gate (
    .clk    (clk),
    .enable (step[7]),
    .scan_en(scan_en),
    .gclk   (root_clock)
  );

  always_ff @(posedge root_clock) begin
    root <= product[57:31];
  end

  // round Y1 x 2^(-26 - e'/2)
  logic [22:0] kept;
  logic        guard_bit;
  logic        sticky;
  logic [22:0] rounded;
  logic        rounded_carry;
  logic [7:0]  exponent;
  logic        result_clock;

  assign kept = root[26] ? root[25:3] : root[24:2];
  assign guard_bit = root[26] ? root[2] : root[1];
  assign sticky = root[26] ? (|root[1:0]) : root[0];

  arn_fp_adder #(
    .WIDTH(23)
  ) u_round (
    .a        (kept),
    .b        (23'd0),
    .carry_in (guard_bit & (sticky | kept[0])),
    .sum      (rounded),
    .carry_out(rounded_carry)
  );

  assign exponent = 8'd196 - {1'b0, half} + {7'd0, root[26]} + {7'd0, rounded_carry};

  arn_clock_gate u_result_gate (
    .clk    (clk),
    .enable (step[8]),
    .scan_en(scan_en),
    .gclk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (special[2]) begin
      r <= FP32_QNAN;
    end else if (special[1]) begin
      r <= 32'd0;
    end else if (special[0]) begin
      r <= FP32_INF;
    end else begin
      r <= {1'b0, exponent, rounded};
    end
  end

endmodule
