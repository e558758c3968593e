module arn_fp_round_bf16
  import arn_pkg::*;
(
  input  logic [31:0] x,
  output logic [15:0] y
);

  logic [7:0] exponent;
  logic       round_up;
  logic [14:0] rounded;

  assign exponent = x[30:23];

  // nearest even at bit 16
  // A carry into an exponent field of 255 gives infinity without a separate check.
  assign round_up = x[15] & (x[16] | (|x[14:0]));
  assign rounded = x[30:16] + {14'd0, round_up};

  always_comb begin
    if (exponent == 8'd0) begin
      y = 16'h0000;
    end else if (exponent == 8'hff) begin
      y = (x[22:0] != 23'd0) ? BF16_QNAN : {x[31], BF16_INF[14:0]};
    end else begin
      y = {x[31], rounded};
    end
  end

endmodule
