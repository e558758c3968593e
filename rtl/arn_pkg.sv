package arn_pkg;

  // slice sizing
  localparam int LANES = 2;
  localparam int SLICES = 4;
  localparam int ELEMS_PER_QUARTER = 4;
  localparam int BEATS_PER_ROW = 64;
  localparam int SLOTS = 16;

  // cycles between two row beats that one slice can take
  localparam int BEAT_INTERVAL = ELEMS_PER_QUARTER / LANES;

  // pipeline depths of the arithmetic units
  localparam int ADD3_LATENCY = 3;
  localparam int SQUARE_LATENCY = 2;
  localparam int ACC_LATENCY = 3;
  localparam int MUL3_LATENCY = 4;
  localparam int RSQRT_LATENCY = 11;

  // single-rounding sum of n non-negative fp32 operands
  function automatic int sum_latency(int n);
    return (n <= 4) ? 3 : 4;
  endfunction

  // row header and statistic word fields
  localparam int ROW_BITS = 16;
  localparam int BEAT_BITS = 6;
  localparam int RANK_BITS = 3;
  localparam int RANKS = 8;
  localparam int REPLY_ENTRIES = 32;

  // special values
  localparam logic [31:0] FP32_QNAN = 32'h7fc0_0000;
  localparam logic [31:0] FP32_INF = 32'h7f80_0000;
  localparam logic [15:0] BF16_QNAN = 16'h7fc0;
  localparam logic [15:0] BF16_INF = 16'h7f80;

  // register map
  localparam logic [11:0] REG_RANK = 12'h000;
  localparam logic [11:0] REG_EPSILON = 12'h004;
  localparam logic [11:0] REG_LAYER = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00c;

endpackage
