module tb_arn_fp_mul3;
  import arn_pkg::*;

  logic        clk;
  logic [31:0] x;
  logic [31:0] s;
  logic [15:0] g;
  logic [15:0] z;

  logic [31:0] operand_x [$];
  logic [31:0] operand_s [$];
  logic [15:0] operand_g [$];
  logic [15:0] expected [$];

  arn_fp_mul3 dut (
    .clk(clk),
    .x(x),
    .s(s),
    .g(g),
    .z(z)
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
    logic [31:0] value_s;
    logic [15:0] value_g;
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
    while ($fscanf(handle, "%h %h %h %h\n", value_x, value_s, value_g, result) == 4) begin
      operand_x.push_back(value_x);
      operand_s.push_back(value_s);
      operand_g.push_back(value_g);
      expected.push_back(result);
    end
    $fclose(handle);
    if (expected.size() == 0) begin
      failed = 1;
      $display("no vectors in %s", path);
    end

    // one operand set a cycle, each result checked MUL3_LATENCY edges later
    for (int cycle = 0; cycle < expected.size() + MUL3_LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= MUL3_LATENCY) begin
        int index;
        index = cycle - MUL3_LATENCY;
        if (z === expected[index]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("mismatch %0d: mul3(%h, %h, %h) = %h, expected %h", index,
                     operand_x[index], operand_s[index], operand_g[index], z, expected[index]);
          end
        end
      end
      if (cycle < expected.size()) begin
        x = operand_x[cycle];
        s = operand_s[cycle];
        g = operand_g[cycle];
      end else begin
        x = 32'(value_x + 32'd1);
        s = 32'(value_s + 32'd2);
        g = 16'(value_g + 16'd3);
      end
    end
    $display("arn_fp_mul3: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
