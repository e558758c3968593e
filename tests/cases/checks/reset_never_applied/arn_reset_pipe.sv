module arn_reset_pipe #(
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // a reset that never reaches the logic behind the pipeline
  assign rst_n_out = 1'b1;

endmodule
