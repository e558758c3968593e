module arn_slice_rescale
  import arn_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     sc_valid,
  input  logic [3:0]               sc_slot,
  input  logic [31:0]              sc_scale,
  input  logic                     sc_gbank,

  output logic                     read_valid,
  output logic [3:0]               read_slot,
  output logic                     read_bank,
  output logic [5:0]               read_quarter,

  output logic                     operand_shift,
  output logic                     operand_start,
  output logic                     operand_release,
  input  logic                     operand_ready,
  input  logic [LANES*32-1:0]      value_operand,
  input  logic [LANES*16-1:0]      gamma_operand,
  input  logic [1:0][LANES*16-1:0] gamma_first,

  output logic                     nm_valid,
  output logic [63:0]              nm_data
);

  localparam int STEP_BITS = (BEAT_INTERVAL > 1) ? $clog2(BEAT_INTERVAL) : 1;
  localparam logic [STEP_BITS-1:0] LAST_STEP = STEP_BITS'(BEAT_INTERVAL - 1);
  // the next word is read two cycles before it is needed, one for the macro
  // and one for the data register
  localparam logic [STEP_BITS-1:0] READ_STEP = STEP_BITS'(BEAT_INTERVAL - 2);

  logic                          command_valid;
  logic [3:0]                    command_slot;
  logic [31:0]                   command_scale;
  logic                          command_bank;
  logic                          command_clock;

  logic                          head_valid;
  logic [3:0]                    head_slot;
  logic [31:0]                   head_scale;
  logic                          head_bank;
  logic                          head_clock;
  logic                          pending_valid;
  logic [3:0]                    pending_slot;
  logic [31:0]                   pending_scale;
  logic                          pending_bank;
  logic                          pending_clock;

  logic                          head_take_pending;
  logic                          head_take_command;
  logic                          pending_take_command;

  logic                          running;
  logic [5:0]                    quarter;
  logic [STEP_BITS-1:0]          step;
  logic                          start;
  logic                          issue;
  logic                          finish;
  logic                          first_step;

  logic [3:0]                    current_slot;
  logic [31:0]                   current_scale;
  logic                          current_bank;
  logic                          gamma_from_bank0;
  logic                          gamma_from_bank1;
  logic                          gamma_from_store;

  logic [LANES*16-1:0]           product;
  logic [MUL3_LATENCY-1:0]       product_valid;
  logic [MUL3_LATENCY-1:0][STEP_BITS-1:0] product_step;

  // command port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= sc_valid;
    end
  end

  arn_clock_gate u_command_gate (
    .clk    (clk),
    .enable (sc_valid),
    .scan_en(scan_en),
    .gclk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_slot <= sc_slot;
    command_scale <= sc_scale;
    command_bank <= sc_gbank;
  end

  // active and pending command
  // a command that arrives while none is held starts from the port
  // registers in the same cycle, and is kept as the active one
  assign head_take_pending = finish && pending_valid;
  assign head_take_command = command_valid && (!head_valid || (finish && !pending_valid));
  assign pending_take_command = command_valid && !head_take_command;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      head_valid <= head_take_pending || head_take_command || (head_valid && !finish);
      pending_valid <= pending_take_command || (pending_valid && !finish);
    end
  end

  arn_clock_gate u_head_gate (
    .clk    (clk),
    .enable (head_take_pending || head_take_command),
    .scan_en(scan_en),
    .gclk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_slot <= head_take_pending ? pending_slot : command_slot;
    head_scale <= head_take_pending ? pending_scale : command_scale;
    head_bank <= head_take_pending ? pending_bank : command_bank;
  end

  arn_clock_gate u_pending_gate (
    .clk    (clk),
    .enable (pending_take_command),
    .scan_en(scan_en),
    .gclk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_slot <= command_slot;
    pending_scale <= command_scale;
    pending_bank <= command_bank;
  end

  assign current_slot = head_valid ? head_slot : command_slot;
  assign current_scale = head_valid ? head_scale : command_scale;
  assign current_bank = head_valid ? head_bank : command_bank;

  // sequencing
  // a command takes 64 quarters of BEAT_INTERVAL steps, LANES products a step
  assign start = !running && (head_valid || command_valid) && operand_ready;
  assign issue = running || start;
  assign finish = issue && (quarter == 6'd63) && (step == LAST_STEP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      quarter <= '0;
      step <= '0;
      first_step <= 1'b1;
    end else if (issue) begin
      running <= !finish;
      step <= step + 1'b1;
      first_step <= finish;
      if (step == LAST_STEP) begin
        quarter <= quarter + 1'b1;
      end
    end
  end

  assign read_valid = issue && (step == READ_STEP) && !(quarter == 6'd63);
  assign read_slot = current_slot;
  assign read_bank = current_bank;
  assign read_quarter = quarter + 1'b1;

  // operand registers
  // the operands shift by LANES elements after every step but the last of a
  // quarter, and the register of x is free for the next row's word 0 once
  // the last step has been issued
  assign operand_shift = issue && (step != LAST_STEP);
  assign operand_start = issue && first_step;
  assign operand_release = finish || !running;

  // multipliers
  // x comes straight from its register. In the first step of a row gamma
  // comes from the copy of word 0, chosen by a bank that may still be held
  // in the port register.
  assign gamma_from_bank0 = first_step && !current_bank;
  assign gamma_from_bank1 = first_step && current_bank;
  assign gamma_from_store = !first_step;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0] gamma;

    assign gamma = ({16{gamma_from_bank0}} & gamma_first[0][lane*16 +: 16])
                 | ({16{gamma_from_bank1}} & gamma_first[1][lane*16 +: 16])
                 | ({16{gamma_from_store}} & gamma_operand[lane*16 +: 16]);

    arn_fp_mul3 u_mul3 (
      .clk(clk),
      .x  (value_operand[lane*32 +: 32]),
      .s  (current_scale),
      .g  (gamma),
      .z  (product[lane*16 +: 16])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= '0;
    end else begin
      product_valid[0] <= issue;
      for (int stage = 1; stage < MUL3_LATENCY; stage++) begin
        product_valid[stage] <= product_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    product_step[0] <= step;
    for (int stage = 1; stage < MUL3_LATENCY; stage++) begin
      product_step[stage] <= product_step[stage-1];
    end
  end

  // output gearbox and port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nm_valid <= 1'b0;
    end else begin
      nm_valid <= product_valid[MUL3_LATENCY-1] && (product_step[MUL3_LATENCY-1] == LAST_STEP);
    end
  end

  for (genvar chunk = 0; chunk < BEAT_INTERVAL; chunk++) begin : g_chunk
    logic                chunk_clock;
    logic [LANES*16-1:0] chunk_data;

    arn_clock_gate u_gate (
      .clk    (clk),
      .enable (product_valid[MUL3_LATENCY-1] && (product_step[MUL3_LATENCY-1] == STEP_BITS'(chunk))),
      .scan_en(scan_en),
      .gclk   (chunk_clock)
    );

    always_ff @(posedge chunk_clock) begin
      chunk_data <= product;
    end

    assign nm_data[chunk*LANES*16 +: LANES*16] = chunk_data;
  end

endmodule
