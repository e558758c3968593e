module arn_reset_pipe #(
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic [DEPTH-1:0] stage;

  // assert in one cycle, release after DEPTH cycles
  always_ff @(posedge clk) begin
    stage[0] <= rst_n_in;
    for (int i = 1; i < DEPTH; i++) begin
      stage[i] <= rst_n_in & stage[i-1];
    end
  end

  assign rst_n_out = stage[DEPTH-1];

endmodule
