module arn_slice_gamma
  import arn_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,

  input  logic                      gw_valid,
  input  logic                      gw_bank,
  input  logic [5:0]                gw_addr,
  input  logic [63:0]               gw_data,

  input  logic                      read_valid,
  input  logic                      read_bank,
  input  logic [5:0]                read_quarter,

  input  logic                      operand_shift,
  input  logic                      operand_start,
  input  logic                      start_bank,
  output logic [LANES*16-1:0]       operand,
  output logic [1:0][LANES*16-1:0]  first_operand
);

  logic        write_valid;
  logic        write_bank;
  logic [5:0]  write_quarter;
  logic [63:0] write_data;
  logic        write_clock;
  logic        read_pending;
  logic [63:0] macro_data;
  logic [63:0] operand_word;
  logic [63:0] first_word [2];
  logic [63:LANES*16] start_word;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= gw_valid;
    end
  end

  arn_clock_gate u_write_gate (
    .clk    (clk),
    .enable (gw_valid),
    .scan_en(scan_en),
    .gclk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_bank <= gw_bank;
    write_quarter <= gw_addr;
    write_data <= gw_data;
  end

  arn_regfile_128x64 u_store (
    .clk      (clk),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .wen      (write_valid),
    .waddr    ({write_bank, write_quarter}),
    .wdata    (write_data),
    .ren      (read_valid),
    .raddr    ({read_bank, read_quarter}),
    .rdata    (macro_data)
  );

  // word 0 of each bank, copied as it is written, so that a rescale can
  // start without waiting for a read
  for (genvar bank = 0; bank < 2; bank++) begin : g_first
    logic        first_clock;
    logic [63:0] word;

    arn_clock_gate u_gate (
      .clk    (clk),
      .enable (write_valid && (write_bank == 1'(bank)) && (write_quarter == 6'd0)),
      .scan_en(scan_en),
      .gclk   (first_clock)
    );

    always_ff @(posedge first_clock) begin
      word <= write_data;
    end

    assign first_word[bank] = word;
    assign first_operand[bank] = word[LANES*16-1:0];
  end

  // operand register
  // The first step of a row takes its gamma from the copy of word 0, and the
  // rest of word 0 is loaded here in that step. Later words come from the
  // store, and the register shifts by LANES elements a step.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_valid;
    end
  end

  assign start_word = first_word[start_bank][63:LANES*16];

  for (genvar step = 0; step < BEAT_INTERVAL; step++) begin : g_operand
    logic                operand_clock;
    logic [LANES*16-1:0] chunk;
    logic [LANES*16-1:0] next_chunk;

    if (step == BEAT_INTERVAL - 1) begin : g_top
      assign next_chunk = macro_data[step*LANES*16 +: LANES*16];

      arn_clock_gate u_gate (
        .clk    (clk),
        .enable (read_pending),
        .scan_en(scan_en),
        .gclk   (operand_clock)
      );
    end else begin : g_lower
      assign next_chunk = read_pending ? macro_data[step*LANES*16 +: LANES*16]
                        : operand_start ? start_word[(step+1)*LANES*16 +: LANES*16]
                        : operand_word[(step+1)*LANES*16 +: LANES*16];

      arn_clock_gate u_gate (
        .clk    (clk),
        .enable (read_pending || operand_start || operand_shift),
        .scan_en(scan_en),
        .gclk   (operand_clock)
      );
    end

    always_ff @(posedge operand_clock) begin
      chunk <= next_chunk;
    end

    assign operand_word[step*LANES*16 +: LANES*16] = chunk;
  end

  assign operand = operand_word[LANES*16-1:0];

endmodule
