module tb_arn_fp_add;
  import arn_pkg::*;

  logic        clk;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] sum;

  logic [31:0] operand_a [$];
  logic [31:0] operand_b [$];
  logic [31:0] expected [$];

  arn_fp_add dut (
    .clk(clk),
    .a(a),
    .b(b),
    .sum(sum)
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
    logic [31:0] value_a;
    logic [31:0] value_b;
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
    while ($fscanf(handle, "%h %h %h\n", value_a, value_b, result) == 3) begin
      operand_a.push_back(value_a);
      operand_b.push_back(value_b);
      expected.push_back(result);
    end
    $fclose(handle);
    if (expected.size() == 0) begin
      failed = 1;
      $display("no vectors in %s", path);
    end

    // one operand set a cycle, each result checked ACC_LATENCY edges later
    for (int cycle = 0; cycle < expected.size() + ACC_LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= ACC_LATENCY) begin
        int index;
        index = cycle - ACC_LATENCY;
        if (sum === expected[index]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("mismatch %0d: add(%h, %h) = %h, expected %h", index,
                     operand_a[index], operand_b[index], sum, expected[index]);
          end
        end
      end
      if (cycle < expected.size()) begin
        a = operand_a[cycle];
        b = operand_b[cycle];
      end else begin
        a = 32'(value_a + 32'd1);
        b = 32'(value_b + 32'd2);
      end
    end
    $display("arn_fp_add: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
