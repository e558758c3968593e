module tb_arn_rsqrt;
  import arn_pkg::*;

  logic        clk;
  logic [31:0] s;
  logic [31:0] r;

  logic [31:0] operand_s [$];
  logic [31:0] expected [$];

  arn_rsqrt dut (
    .clk(clk),
    .s(s),
    .r(r)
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
    logic [31:0] value_s;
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
    while ($fscanf(handle, "%h %h\n", value_s, result) == 2) begin
      operand_s.push_back(value_s);
      expected.push_back(result);
    end
    $fclose(handle);
    if (expected.size() == 0) begin
      failed = 1;
      $display("no vectors in %s", path);
    end

    // one operand set a cycle, each result checked RSQRT_LATENCY edges later
    for (int cycle = 0; cycle < expected.size() + RSQRT_LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= RSQRT_LATENCY) begin
        int index;
        index = cycle - RSQRT_LATENCY;
        if (r === expected[index]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("mismatch %0d: rsqrt(%h) = %h, expected %h", index,
                     operand_s[index], r, expected[index]);
          end
        end
      end
      if (cycle < expected.size()) begin
        s = operand_s[cycle];
      end else begin
        s = 32'(value_s + 32'd1);
      end
    end
    $display("arn_rsqrt: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
