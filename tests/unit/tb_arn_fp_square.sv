module tb_arn_fp_square;
  import arn_pkg::*;

  logic        clk;
  logic [31:0] x;
  logic [31:0] sq;

  logic [31:0] operand_x [$];
  logic [31:0] expected [$];

  arn_fp_square dut (
    .clk(clk),
    .x(x),
    .sq(sq)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    string       path;
    int          handle;
    int          passed;
    int          failed;
    logic [31:0] value_x;
    logic [31:0] result;

    passed = 0;
    failed = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "missing +vectors=FILE");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(handle, "%h %h\n", value_x, result) == 2) begin
      operand_x.push_back(value_x);
      expected.push_back(result);
    end
    $fclose(handle);
    if (expected.size() == 0) begin
      failed = 1;
      $display("no vectors in %s", path);
    end

    // one operand set a cycle, each result checked SQUARE_LATENCY edges later
    for (int cycle = 0; cycle < expected.size() + SQUARE_LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= SQUARE_LATENCY) begin
        int index;
        index = cycle - SQUARE_LATENCY;
        if (sq === expected[index]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("mismatch %0d: square(%h) = %h, expected %h", index,
                     operand_x[index], sq, expected[index]);
          end
        end
      end
      if (cycle < expected.size()) begin
        x = operand_x[cycle];
      end else begin
        x = 32'(value_x + 32'd1);
      end
    end
    $display("arn_fp_square: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
