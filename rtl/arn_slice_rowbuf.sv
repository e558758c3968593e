module arn_slice_rowbuf
  import arn_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             test_mode,

  input  logic                             gather_valid,
  input  logic [$clog2(BEAT_INTERVAL)-1:0] gather_step,
  input  logic [5:0]                       gather_quarter,
  input  logic [3:0]                       gather_slot,
  input  logic [LANES*32-1:0]              gather_data,

  input  logic                             read_valid,
  input  logic [3:0]                       read_slot,
  input  logic [5:0]                       read_quarter,

  input  logic                             operand_shift,
  input  logic                             operand_start,
  input  logic                             operand_release,
  output logic                             operand_ready,
  output logic [LANES*32-1:0]              operand
);

  localparam int STEP_BITS = (BEAT_INTERVAL > 1) ? $clog2(BEAT_INTERVAL) : 1;
  localparam logic [STEP_BITS-1:0] LAST_STEP = STEP_BITS'(BEAT_INTERVAL - 1);

  logic [1:0]         entry_full;
  logic [127:0]       entry_data [2];
  logic [1:0]         entry_bank [2];
  logic [7:0]         entry_address [2];
  logic               gather_entry;
  logic               write_entry;

  logic [1:0]         read_bank;
  logic [7:0]         read_address;
  logic               write_go;
  logic [1:0]         write_bank;
  logic [7:0]         write_address;
  logic               write_first;

  logic [4:0]         rows_ahead;
  logic [3:0]         prefetch_slot;
  logic               prefetch_go;
  logic               prefetch_pending;
  logic               prefetch_valid;
  logic [127:0]       prefetch_data;
  logic               prefetch_copy;

  logic [3:0]         bank_enable;
  logic [3:0]         bank_write;
  logic [7:0]         bank_address [4];
  logic [127:0]       bank_data [4];

  logic               read_pending;
  logic [1:0]         read_pending_bank;
  logic [127:0]       read_word;
  logic [127:0]       operand_word;
  logic               prefetch_clock;

  // write buffer
  // Each entry gathers the four sums of one quarter and then waits for its
  // bank. The read stream takes a bank at most every second cycle and the
  // prefetch never blocks a write, so an entry waits one cycle at most.
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    for (genvar step = 0; step < BEAT_INTERVAL; step++) begin : g_step
      logic                entry_clock;
      logic [LANES*32-1:0] chunk;

      arn_clock_gate u_gate (
        .clk    (clk),
        .enable (gather_valid && (gather_entry == 1'(entry)) && (gather_step == STEP_BITS'(step))),
        .scan_en(scan_en),
        .gclk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        chunk <= gather_data;
      end

      assign entry_data[entry][step*LANES*32 +: LANES*32] = chunk;

      if (step == 0) begin : g_address
        logic [1:0] bank;
        logic [7:0] address;

        always_ff @(posedge entry_clock) begin
          bank <= gather_quarter[1:0];
          address <= {gather_slot, gather_quarter[5:2]};
        end

        assign entry_bank[entry] = bank;
        assign entry_address[entry] = address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_full <= '0;
      gather_entry <= 1'b0;
      write_entry <= 1'b0;
    end else begin
      if (gather_valid && (gather_step == LAST_STEP)) begin
        entry_full[gather_entry] <= 1'b1;
        gather_entry <= ~gather_entry;
      end
      if (write_go) begin
        entry_full[write_entry] <= 1'b0;
        write_entry <= ~write_entry;
      end
    end
  end

  // bank arbitration
  // the read stream goes first, then the write buffer, then the prefetch
  assign read_bank = read_quarter[1:0];
  assign read_address = {read_slot, read_quarter[5:2]};
  assign write_bank = entry_bank[write_entry];
  assign write_address = entry_address[write_entry];
  assign write_go = entry_full[write_entry] && !(read_valid && (read_bank == write_bank));
  assign write_first = write_go && (write_bank == 2'd0) && (write_address[3:0] == 4'd0);

  assign prefetch_go = !prefetch_valid && !prefetch_pending && (rows_ahead != '0)
                       && !(read_valid && (read_bank == 2'd0))
                       && !(write_go && (write_bank == 2'd0));

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic read_here;
    logic write_here;
    logic prefetch_here;

    assign read_here = read_valid && (read_bank == 2'(bank));
    assign write_here = write_go && (write_bank == 2'(bank));
    assign prefetch_here = (bank == 0) && prefetch_go;

    assign bank_enable[bank] = read_here | write_here | prefetch_here;
    assign bank_write[bank] = write_here;
    assign bank_address[bank] = read_here ? read_address
                              : prefetch_here ? {prefetch_slot, 4'd0}
                              : write_address;

    arn_sram_256x128 u_sram (
      .clk      (clk),
      .test_mode(test_mode),
      .ce       (bank_enable[bank]),
      .we       (bank_write[bank]),
      .addr     (bank_address[bank]),
      .wdata    (entry_data[write_entry]),
      .rdata    (bank_data[bank])
    );
  end

  // operand register
  // It holds the word whose elements go to the multipliers, and shifts by
  // LANES elements a step, so that the multipliers take fixed bits without a
  // select. Word 0 of the next row is copied in from the prefetch register
  // whenever the rescale is idle or finishing a row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      operand_ready <= 1'b0;
    end else begin
      read_pending <= read_valid;
      if (prefetch_copy) begin
        operand_ready <= 1'b1;
      end else if (operand_start) begin
        operand_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_pending_bank <= read_bank;
  end

  assign read_word = bank_data[read_pending_bank];
  assign prefetch_copy = prefetch_valid && !operand_ready && operand_release;

  for (genvar step = 0; step < BEAT_INTERVAL; step++) begin : g_operand
    logic                operand_clock;
    logic [LANES*32-1:0] chunk;
    logic [LANES*32-1:0] next_chunk;

    if (step == BEAT_INTERVAL - 1) begin : g_top
      assign next_chunk = read_pending ? read_word[step*LANES*32 +: LANES*32]
                                       : prefetch_data[step*LANES*32 +: LANES*32];

      arn_clock_gate u_gate (
        .clk    (clk),
        .enable (read_pending || prefetch_copy),
        .scan_en(scan_en),
        .gclk   (operand_clock)
      );
    end else begin : g_lower
      assign next_chunk = read_pending ? read_word[step*LANES*32 +: LANES*32]
                        : prefetch_copy ? prefetch_data[step*LANES*32 +: LANES*32]
                        : operand_word[(step+1)*LANES*32 +: LANES*32];

      arn_clock_gate u_gate (
        .clk    (clk),
        .enable (read_pending || prefetch_copy || operand_shift),
        .scan_en(scan_en),
        .gclk   (operand_clock)
      );
    end

    always_ff @(posedge operand_clock) begin
      chunk <= next_chunk;
    end

    assign operand_word[step*LANES*32 +: LANES*32] = chunk;
  end

  assign operand = operand_word[LANES*32-1:0];

  // prefetch of word 0 of the next row in ingress order
  // rows take consecutive slots, so the next row is the slot after the last
  // one prefetched; when none is waiting, it is the next row to be written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_ahead <= '0;
      prefetch_slot <= '0;
      prefetch_pending <= 1'b0;
      prefetch_valid <= 1'b0;
    end else begin
      rows_ahead <= rows_ahead + 5'(write_first) - 5'(prefetch_go);
      if (prefetch_go) begin
        prefetch_slot <= prefetch_slot + 1'b1;
      end else if (write_first && (rows_ahead == '0)) begin
        prefetch_slot <= write_address[7:4];
      end
      prefetch_pending <= prefetch_go;
      if (prefetch_pending) begin
        prefetch_valid <= 1'b1;
      end else if (prefetch_copy) begin
        prefetch_valid <= 1'b0;
      end
    end
  end

  arn_clock_gate u_prefetch_gate (
    .clk    (clk),
    .enable (prefetch_pending),
    .scan_en(scan_en),
    .gclk   (prefetch_clock)
  );

  always_ff @(posedge prefetch_clock) begin
    prefetch_data <= bank_data[0];
  end

endmodule
