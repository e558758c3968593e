module tb_arn_fp_sum #(
  parameter int N = 8
);
  import arn_pkg::*;

  localparam int LATENCY = sum_latency(N);

  logic          clk;
  logic [N*32-1:0] x;
  logic [31:0]   sum;

  logic [N*32-1:0] operands [$];
  logic [31:0]   expected [$];

  arn_fp_sum #(
    .N(N)
  ) dut (
    .clk(clk),
    .x(x),
    .sum(sum)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    string         path;
    int            handle;
    int            passed;
    int            failed;
    int            fields;
    logic [31:0]   value;
    logic [N*32-1:0] line;

    passed = 0;
    failed = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "missing +vectors=FILE");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    // operand i of a line goes to bits [32i+31:32i], the last field is the sum
    forever begin
      fields = 0;
      for (int i = 0; i < N; i++) begin
        fields += $fscanf(handle, "%h", value);
        line[32*i +: 32] = value;
      end
      fields += $fscanf(handle, "%h", value);
      if (fields != N + 1) begin
        break;
      end
      operands.push_back(line);
      expected.push_back(value);
    end
    $fclose(handle);
    if (expected.size() == 0) begin
      failed = 1;
      $display("no vectors in %s", path);
    end

    for (int cycle = 0; cycle < expected.size() + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        int index;
        index = cycle - LATENCY;
        if (sum === expected[index]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("mismatch %0d: sum of %h = %h, expected %h", index, operands[index], sum, expected[index]);
          end
        end
      end
      if (cycle < expected.size()) begin
        x = operands[cycle];
      end else begin
        x = ~x;
      end
    end
    $display("arn_fp_sum N=%0d: %0d passed, %0d failed", N, passed, failed);
    $finish;
  end

endmodule
