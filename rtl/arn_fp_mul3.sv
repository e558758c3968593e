module arn_fp_mul3
  import arn_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] x,
  input  logic [31:0] s,
  input  logic [15:0] g,
  output logic [15:0] z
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

  // operand fields
  // Zero and denormal operands keep their fraction bits here, since the special result
  // overrides the product.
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
  assign significand_x = {1'b1, x[22:0]};
  assign significand_s = {1'b1, s[22:0]};
  assign significand_g = {1'b1, g[6:0]};
  assign is_nan = {(exponent_g == 8'hff) && (g[6:0] != 7'd0),
                   (exponent_s == 8'hff) && (s[22:0] != 23'd0),
                   (exponent_x == 8'hff) && (x[22:0] != 23'd0)};
  assign is_inf = {(exponent_g == 8'hff) && (g[6:0] == 7'd0),
                   (exponent_s == 8'hff) && (s[22:0] == 23'd0),
                   (exponent_x == 8'hff) && (x[22:0] == 23'd0)};
  assign negative = x[31] ^ s[31] ^ g[15];

  // x times the scale, carry-save
  // Gamma arrives late from the operand select of the slice, so the first stage multiplies
  // the two fp32 operands and only registers gamma.
  logic [23:0][47:0] scale_rows;
  logic [47:0]       scale_sum;
  logic [47:0]       scale_carry;

  for (genvar j = 0; j < 24; j++) begin : g_scale_row
    if (j < 23) begin : g_select
      assign scale_rows[j] = significand_s[j] ? ({24'd0, significand_x} << j) : 48'd0;
    end else begin : g_fixed
      assign scale_rows[j] = {24'd0, significand_x} << j;
    end
  end

  arn_fp_csa_tree #(
    .ROWS(24),
    .WIDTH(48)
  ) u_scale_tree (
    .rows(scale_rows),
    .sum(scale_sum),
    .carry(scale_carry)
  );

  // sticky from trailing zeros
  // The product has exactly as many trailing zeros as its three significands together,
  // so whether the bits below the guard bit are zero is known from the operands.
  logic [4:0] zeros_x;
  logic [4:0] zeros_s;
  logic [4:0] zeros_g;
  logic [5:0] product_zeros;
  logic [2:0] low_nonzero;

  assign zeros_x = trailing_zeros(significand_x);
  assign zeros_s = trailing_zeros(significand_s);
  assign zeros_g = trailing_zeros({16'd0, significand_g});
  assign product_zeros = {1'b0, zeros_x} + {1'b0, zeros_s} + {1'b0, zeros_g};
  for (genvar position = 0; position < 3; position++) begin : g_sticky
    assign low_nonzero[position] = product_zeros < 6'(45 + position);
  end

  // exponent for a product msb at bit 53
  logic [10:0] exponent_base;

  assign exponent_base = {3'd0, exponent_x} + {3'd0, exponent_s} + {3'd0, exponent_g} - 11'd254;

  // special results, kept as a code until the last stage
  localparam logic [1:0] RESULT_PRODUCT = 2'd0;
  localparam logic [1:0] RESULT_ZERO = 2'd1;
  localparam logic [1:0] RESULT_INF = 2'd2;
  localparam logic [1:0] RESULT_NAN = 2'd3;

  logic [1:0] special;

  always_comb begin
    if ((|is_nan) || ((|is_inf) && (|is_zero))) begin
      special = RESULT_NAN;
    end else if (|is_inf) begin
      special = RESULT_INF;
    end else if (|is_zero) begin
      special = RESULT_ZERO;
    end else begin
      special = RESULT_PRODUCT;
    end
  end

  // stage 1
  logic [47:0] scale_sum_1;
  logic [47:0] scale_carry_1;
  logic [6:0]  fraction_g_1;
  logic [2:0]  low_nonzero_1;
  logic [10:0] exponent_base_1;
  logic        negative_1;
  logic [1:0]  special_1;

  always_ff @(posedge clk) begin
    scale_sum_1 <= scale_sum;
    scale_carry_1 <= scale_carry;
    fraction_g_1 <= g[6:0];
    low_nonzero_1 <= low_nonzero;
    exponent_base_1 <= exponent_base;
    negative_1 <= negative;
    special_1 <= special;
  end

  // x times the scale, then times gamma in carry-save form
  logic [47:0]      product_xs;
  logic             unused_xs_carry;
  logic [7:0][55:0] gamma_rows;
  logic [55:0]      gamma_sum;
  logic [55:0]      gamma_carry;

  arn_fp_adder #(
    .WIDTH(48)
  ) u_scale_adder (
    .a(scale_sum_1),
    .b(scale_carry_1),
    .carry_in(1'b0),
    .sum(product_xs),
    .carry_out(unused_xs_carry)
  );

  for (genvar j = 0; j < 8; j++) begin : g_gamma_row
    if (j < 7) begin : g_select
      assign gamma_rows[j] = fraction_g_1[j] ? ({8'd0, product_xs} << j) : 56'd0;
    end else begin : g_fixed
      assign gamma_rows[j] = {8'd0, product_xs} << j;
    end
  end

  arn_fp_csa_tree #(
    .ROWS(8),
    .WIDTH(56)
  ) u_gamma_tree (
    .rows(gamma_rows),
    .sum(gamma_sum),
    .carry(gamma_carry)
  );

  // stage 2
  logic [55:0] gamma_sum_2;
  logic [55:0] gamma_carry_2;
  logic [2:0]  low_nonzero_2;
  logic [10:0] exponent_base_2;
  logic        negative_2;
  logic [1:0]  special_2;

  always_ff @(posedge clk) begin
    gamma_sum_2 <= gamma_sum;
    gamma_carry_2 <= gamma_carry;
    low_nonzero_2 <= low_nonzero_1;
    exponent_base_2 <= exponent_base_1;
    negative_2 <= negative_1;
    special_2 <= special_1;
  end

  // normalize, the product lies in [2^53, 2^56)
  // Only bits 55 to 45 of the sum are used, so the adder reduces to those bits and the
  // carry into bit 45.
  logic [55:0] product;
  logic        unused_product_carry;
  logic [44:0] unused_product_low;
  logic [1:0]  position;
  logic [6:0]  kept;
  logic        guard_bit;

  arn_fp_adder #(
    .WIDTH(56)
  ) u_product_adder (
    .a(gamma_sum_2),
    .b(gamma_carry_2),
    .carry_in(1'b0),
    .sum(product),
    .carry_out(unused_product_carry)
  );

  assign unused_product_low = product[44:0];

  always_comb begin
    if (product[55]) begin
      position = 2'd2;
      kept = product[54:48];
      guard_bit = product[47];
    end else if (product[54]) begin
      position = 2'd1;
      kept = product[53:47];
      guard_bit = product[46];
    end else begin
      position = 2'd0;
      kept = product[52:46];
      guard_bit = product[45];
    end
  end

  // stage 3
  logic [6:0]  kept_3;
  logic        guard_3;
  logic        sticky_3;
  logic [1:0]  position_3;
  logic [10:0] exponent_base_3;
  logic        negative_3;
  logic [1:0]  special_3;

  always_ff @(posedge clk) begin
    kept_3 <= kept;
    guard_3 <= guard_bit;
    sticky_3 <= low_nonzero_2[position];
    position_3 <= position;
    exponent_base_3 <= exponent_base_2;
    negative_3 <= negative_2;
    special_3 <= special_2;
  end

  // round to 8 significant bits
  logic [7:0]  rounded;
  logic [10:0] exponent_out;
  logic [15:0] result;

  assign rounded = {1'b0, kept_3} + {7'd0, guard_3 & (sticky_3 | kept_3[0])};
  assign exponent_out = exponent_base_3 + {9'd0, position_3} + {10'd0, rounded[7]};

  always_comb begin
    case (special_3)
      RESULT_NAN: result = BF16_QNAN;
      RESULT_INF: result = {negative_3, BF16_INF[14:0]};
      RESULT_ZERO: result = 16'd0;
      default: begin
        if (exponent_out[10] || exponent_out == 11'd0) begin
          result = 16'd0;
        end else if (exponent_out >= 11'd255) begin
          result = {negative_3, BF16_INF[14:0]};
        end else begin
          result = {negative_3, exponent_out[7:0], rounded[6:0]};
        end
      end
    endcase
  end

  // stage 4
  always_ff @(posedge clk) begin
    z <= result;
  end

endmodule
