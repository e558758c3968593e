module tb_arn_rsqrt;
  import arn_pkg::*;

  logic        clk;
  logic        rst_n;
  logic        start;
  logic [31:0] s;
  logic        busy;
  logic        done;
  logic [31:0] r;

  logic [31:0] operand_s [$];
  logic [31:0] expected [$];

  arn_rsqrt dut (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(1'b0),
    .start  (start),
    .s      (s),
    .busy   (busy),
    .done   (done),
    .r      (r)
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
    int          index;
    int          cycles;
    int          longest;
    logic [31:0] value_s;
    logic [31:0] result;

    passed = 0;
    failed = 0;
    longest = 0;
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

    rst_n = 1'b0;
    start = 1'b0;
    s = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // one start as soon as the unit is free, in the cycle of the previous result at the
    // earliest, with the operand changed in every other cycle
    index = 0;
    while (index < expected.size()) begin
      @(negedge clk);
      if (busy) begin
        failed++;
        $display("busy high before start %0d", index);
      end
      start = 1'b1;
      s = operand_s[index];
      @(negedge clk);
      start = (index % 3) == 1;
      s = 32'(s + 32'h0012_3457);
      cycles = 1;
      while (!done) begin
        if (!busy) begin
          failed++;
          $display("busy low before the result of %0d", index);
        end
        @(negedge clk);
        start = 1'b0;
        s = 32'(s * 32'd5 + 32'd1);
        cycles++;
      end
      if (cycles > longest) begin
        longest = cycles;
      end
      if (cycles > RSQRT_LATENCY) begin
        failed++;
        $display("result of %0d after %0d cycles", index, cycles);
      end
      if (r === expected[index]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("mismatch %0d: rsqrt(%h) = %h, expected %h", index, operand_s[index], r, expected[index]);
        end
      end
      index++;
      if (index < expected.size() && (index % 2) == 0) begin
        // start in the cycle of the result
        start = 1'b1;
        s = operand_s[index];
        @(negedge clk);
        start = 1'b0;
        cycles = 1;
        while (!done) begin
          @(negedge clk);
          cycles++;
        end
        if (cycles > RSQRT_LATENCY) begin
          failed++;
          $display("result of %0d after %0d cycles", index, cycles);
        end
        if (r === expected[index]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("mismatch %0d: rsqrt(%h) = %h, expected %h", index, operand_s[index], r, expected[index]);
          end
        end
        index++;
      end
    end
    $display("arn_rsqrt: result after %0d cycles", longest);
    $display("arn_rsqrt: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
