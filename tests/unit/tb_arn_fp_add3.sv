module tb_arn_fp_add3;
  import arn_pkg::*;

  logic        clk;
  logic [15:0] a;
  logic [15:0] b;
  logic [15:0] c;
  logic [31:0] sum;

  logic [15:0] operand_a [$];
  logic [15:0] operand_b [$];
  logic [15:0] operand_c [$];
  logic [31:0] expected [$];

  arn_fp_add3 dut (
    .clk(clk),
    .a(a),
    .b(b),
    .c(c),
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
    logic [15:0] x;
    logic [15:0] y;
    logic [15:0] z;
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
    while ($fscanf(handle, "%h %h %h %h\n", x, y, z, result) == 4) begin
      operand_a.push_back(x);
      operand_b.push_back(y);
      operand_c.push_back(z);
      expected.push_back(result);
    end
    $fclose(handle);
    if (expected.size() == 0) begin
      failed = 1;
      $display("no vectors in %s", path);
    end

    // one operand set a cycle, each result checked ADD3_LATENCY edges later
    for (int cycle = 0; cycle < expected.size() + ADD3_LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= ADD3_LATENCY) begin
        int index;
        index = cycle - ADD3_LATENCY;
        if (sum === expected[index]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("mismatch %0d: add3(%h, %h, %h) = %h, expected %h", index,
                     operand_a[index], operand_b[index], operand_c[index], sum, expected[index]);
          end
        end
      end
      if (cycle < expected.size()) begin
        a = operand_a[cycle];
        b = operand_b[cycle];
        c = operand_c[cycle];
      end else begin
        a = 16'(x ^ 16'h5a5a);
        b = 16'(y + 16'd1);
        c = 16'(z - 16'd1);
      end
    end
    $display("arn_fp_add3: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
