module arn_fp_csa_tree #(
  parameter int ROWS = 8,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // rows left after a level of 3:2 counters
  function automatic int rows_after(int count, int levels);
    int remaining;
    remaining = count;
    for (int level = 0; level < levels; level++) begin
      remaining = remaining - remaining / 3;
    end
    return remaining;
  endfunction

  function automatic int level_count(int count);
    int levels;
    int remaining;
    levels = 0;
    remaining = count;
    while (remaining > 2) begin
      remaining = remaining - remaining / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  // 3:2 counter levels
  // The result fits in WIDTH bits, so carries out of the top column are dropped.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(ROWS, level);
    logic [WIDTH-1:0] value [COUNT];

    if (level == 0) begin : g_leaf
      for (genvar row = 0; row < ROWS; row++) begin : g_row
        assign value[row] = rows[row];
      end
    end else begin : g_reduce
      localparam int ABOVE = rows_after(ROWS, level - 1);
      localparam int TRIPLES = ABOVE / 3;

      for (genvar group = 0; group < TRIPLES; group++) begin : g_counter
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-2:0] majority;
        assign x = g_level[level-1].value[3*group];
        assign y = g_level[level-1].value[3*group+1];
        assign z = g_level[level-1].value[3*group+2];
        assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
        assign value[2*group] = x ^ y ^ z;
        assign value[2*group+1] = {majority, 1'b0};
      end

      for (genvar row = 3 * TRIPLES; row < ABOVE; row++) begin : g_pass
        assign value[row-TRIPLES] = g_level[level-1].value[row];
      end
    end
  end

  if (ROWS >= 2) begin : g_pair
    assign sum = g_level[LEVELS].value[0];
    assign carry = g_level[LEVELS].value[1];
  end else begin : g_single
    assign sum = g_level[LEVELS].value[0];
    assign carry = '0;
  end

endmodule
