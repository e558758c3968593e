module arn_fp_mul3
  import arn_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] x,
  input  logic [31:0] s,
  input  logic [15:0] g,
  output logic [15:0] z
);

  // operand fields
  logic [7:0]  exponent_x;
  logic [7:0]  exponent_s;
  logic [7:0]  exponent_g;
  logic [23:0] significand_x;
  logic [23:0] significand_s;
  logic [7:0]  significand_g;
  logic [2:0]  is_zero;
  logic [2:0]  is_nan;
  logic [2:0]  is_inf;
  logic        negative;

  assign exponent_x = x[30:23];
  assign exponent_s = s[30:23];
  assign exponent_g = g[14:7];
  assign is_zero = {exponent_g == 8'd0, exponent_s == 8'd0, exponent_x == 8'd0};
  assign significand_x = is_zero[0] ? 24'd0 : {1'b1, x[22:0]};
  assign significand_s = is_zero[1] ? 24'd0 : {1'b1, s[22:0]};
  assign significand_g = is_zero[2] ? 8'd0 : {1'b1, g[6:0]};
  assign is_nan = {(exponent_g == 8'hff) && (g[6:0] != 7'd0),
                   (exponent_s == 8'hff) && (s[22:0] != 23'd0),
                   (exponent_x == 8'hff) && (x[22:0] != 23'd0)};
  assign is_inf = {(exponent_g == 8'hff) && (g[6:0] == 7'd0),
                   (exponent_s == 8'hff) && (s[22:0] == 23'd0),
                   (exponent_x == 8'hff) && (x[22:0] == 23'd0)};
  assign negative = x[31] ^ s[31] ^ g[15];

  // x times gamma
  logic [7:0][31:0] gamma_rows;
  logic [31:0]      gamma_sum;
  logic [31:0]      gamma_carry;
  logic [31:0]      product_xg;
  logic             unused_xg_carry;

  for (genvar j = 0; j < 8; j++) begin : g_gamma_row
    assign gamma_rows[j] = significand_g[j] ? ({8'd0, significand_x} << j) : 32'd0;
  end

  arn_fp_csa_tree #(
    .ROWS(8),
    .WIDTH(32)
  ) u_gamma_tree (
    .rows(gamma_rows),
    .sum(gamma_sum),
    .carry(gamma_carry)
  );

  arn_fp_adder #(
    .WIDTH(32)
  ) u_gamma_adder (
    .a(gamma_sum),
    .b(gamma_carry),
    .carry_in(1'b0),
    .sum(product_xg),
    .carry_out(unused_xg_carry)
  );

  // exponent for a product msb at bit 53
  logic [10:0] exponent_base;
  logic        special;
  logic [15:0] special_value;

  assign exponent_base = {3'd0, exponent_x} + {3'd0, exponent_s} + {3'd0, exponent_g} - 11'd254;

  always_comb begin
    special = 1'b1;
    if ((|is_nan) || ((|is_inf) && (|is_zero))) begin
      special_value = BF16_QNAN;
    end else if (|is_inf) begin
      special_value = {negative, BF16_INF[14:0]};
    end else if (|is_zero) begin
      special_value = 16'd0;
    end else begin
      special = 1'b0;
      special_value = 16'd0;
    end
  end

  // stage 1
  logic [31:0] product_xg_1;
  logic [23:0] significand_s_1;
  logic [10:0] exponent_base_1;
  logic        negative_1;
  logic        special_1;
  logic [15:0] special_value_1;

  always_ff @(posedge clk) begin
    product_xg_1 <= product_xg;
    significand_s_1 <= significand_s;
    exponent_base_1 <= exponent_base;
    negative_1 <= negative;
    special_1 <= special;
    special_value_1 <= special_value;
  end

  // times the scale, carry-save
  logic [23:0][55:0] scale_rows;
  logic [55:0]       scale_sum;
  logic [55:0]       scale_carry;

  for (genvar j = 0; j < 24; j++) begin : g_scale_row
    assign scale_rows[j] = significand_s_1[j] ? ({24'd0, product_xg_1} << j) : 56'd0;
  end

  arn_fp_csa_tree #(
    .ROWS(24),
    .WIDTH(56)
  ) u_scale_tree (
    .rows(scale_rows),
    .sum(scale_sum),
    .carry(scale_carry)
  );

  // stage 2
  logic [55:0] scale_sum_2;
  logic [55:0] scale_carry_2;
  logic [10:0] exponent_base_2;
  logic        negative_2;
  logic        special_2;
  logic [15:0] special_value_2;

  always_ff @(posedge clk) begin
    scale_sum_2 <= scale_sum;
    scale_carry_2 <= scale_carry;
    exponent_base_2 <= exponent_base_1;
    negative_2 <= negative_1;
    special_2 <= special_1;
    special_value_2 <= special_value_1;
  end

  // normalize, the product lies in [2^53, 2^56)
  logic [55:0] product;
  logic        unused_product_carry;
  logic [1:0]  position;
  logic [6:0]  kept;
  logic        guard_bit;
  logic        sticky;

  arn_fp_adder #(
    .WIDTH(56)
  ) u_product_adder (
    .a(scale_sum_2),
    .b(scale_carry_2),
    .carry_in(1'b0),
    .sum(product),
    .carry_out(unused_product_carry)
  );

  always_comb begin
    if (product[55]) begin
      position = 2'd2;
      kept = product[54:48];
      guard_bit = product[47];
      sticky = |product[46:0];
    end else if (product[54]) begin
      position = 2'd1;
      kept = product[53:47];
      guard_bit = product[46];
      sticky = |product[45:0];
    end else begin
      position = 2'd0;
      kept = product[52:46];
      guard_bit = product[45];
      sticky = |product[44:0];
    end
  end

  // stage 3
  logic [6:0]  kept_3;
  logic        guard_3;
  logic        sticky_3;
  logic [10:0] exponent_3;
  logic        negative_3;
  logic        special_3;
  logic [15:0] special_value_3;

  always_ff @(posedge clk) begin
    kept_3 <= kept;
    guard_3 <= guard_bit;
    sticky_3 <= sticky;
    exponent_3 <= exponent_base_2 + {9'd0, position};
    negative_3 <= negative_2;
    special_3 <= special_2;
    special_value_3 <= special_value_2;
  end

  // round to 8 significant bits
  logic [7:0]  rounded;
  logic [10:0] exponent_out;
  logic [15:0] result;

  assign rounded = {1'b0, kept_3} + {7'd0, guard_3 & (sticky_3 | kept_3[0])};
  assign exponent_out = exponent_3 + {10'd0, rounded[7]};

  always_comb begin
    if (special_3) begin
      result = special_value_3;
    end else if (exponent_out[10] || exponent_out == 11'd0) begin
      result = 16'd0;
    end else if (exponent_out >= 11'd255) begin
      result = {negative_3, BF16_INF[14:0]};
    end else begin
      result = {negative_3, exponent_out[7:0], rounded[6:0]};
    end
  end

  // stage 4
  always_ff @(posedge clk) begin
    z <= result;
  end

endmodule
