module arn_slice_lane (
  input  logic        clk,
  input  logic [15:0] peer,
  input  logic [15:0] part,
  input  logic [15:0] res,
  output logic [31:0] sum,
  output logic [15:0] rounded,
  output logic [31:0] square
);

  arn_fp_add3 u_add3 (
    .clk(clk),
    .a  (peer),
    .b  (part),
    .c  (res),
    .sum(sum)
  );

  // write-back value
  arn_fp_round_bf16 u_round (
    .x(sum),
    .y(rounded)
  );

  arn_fp_square u_square (
    .clk(clk),
    .x  (sum),
    .sq (square)
  );

endmodule
