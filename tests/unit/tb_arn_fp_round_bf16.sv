module tb_arn_fp_round_bf16;

  logic [31:0] x;
  logic [15:0] y;

  logic [31:0] operand_x [$];
  logic [15:0] expected [$];

  arn_fp_round_bf16 dut (
    .x(x),
    .y(y)
  );

  initial begin
    string       path;
    int          handle;
    int          passed;
    int          failed;
    logic [31:0] value_x;
    logic [15:0] result;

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

    // combinational, checked after each change
    for (int index = 0; index < expected.size(); index++) begin
      x = operand_x[index];
      #1;
      if (y === expected[index]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("mismatch %0d: bf16(%h) = %h, expected %h", index, operand_x[index], y, expected[index]);
        end
      end
    end
    $display("arn_fp_round_bf16: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
