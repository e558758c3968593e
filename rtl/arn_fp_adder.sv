module arn_fp_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  function automatic int level_count(int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(WIDTH);

  // kogge-stone prefix tree
  // The carry-in enters as part of the generate of bit 0.
  logic [WIDTH-1:0] group_propagate [LEVELS+1];
  logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH-1:0] half_sum;

  assign half_sum = a ^ b;
  assign group_propagate[0] = half_sum;
  assign group_generate[0] = {a[WIDTH-1:1] & b[WIDTH-1:1], (a[0] & b[0]) | (half_sum[0] & carry_in)};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= SPAN) begin : g_merge
        assign group_generate[level+1][bit_index] = group_generate[level][bit_index]
                                             | (group_propagate[level][bit_index] & group_generate[level][bit_index-SPAN]);
        assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index] & group_propagate[level][bit_index-SPAN];
      end else begin : g_keep
        assign group_generate[level+1][bit_index] = group_generate[level][bit_index];
        assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index];
      end
    end
  end

  if (WIDTH > 1) begin : g_upper
    assign sum = half_sum ^ {group_generate[LEVELS][WIDTH-2:0], carry_in};
  end else begin : g_single
    assign sum = half_sum ^ carry_in;
  end
  assign carry_out = group_generate[LEVELS][WIDTH-1];

endmodule
