module arn_top_wb #(
  parameter int DEPTH = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         row_take,
  output logic         space,

  input  logic         wb_valid,
  input  logic [255:0] wb_data,

  output logic         fab_wb_valid,
  input  logic         fab_wb_ready,
  output logic [255:0] fab_wb_data
);

  localparam int CAPACITY = DEPTH + 2;
  localparam int COUNT_BITS = $clog2(CAPACITY + 1);

  logic [255:0]          entry [DEPTH];
  logic [DEPTH-1:0]      entry_clock;
  logic [DEPTH-1:0]      write_select;
  logic [DEPTH-1:0]      read_select;
  logic [DEPTH-1:0]      stored;
  logic                  queue_empty;
  logic                  out_ready;
  logic                  pop;
  logic                  push;
  logic [255:0]          out_next;
  logic                  sent;
  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] reserved_next;

  assign queue_empty = ~|stored;
  assign pop = out_ready & ~queue_empty;
  assign push = wb_valid & ~(out_ready & queue_empty);

  // queue with one-hot pointers
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [255:0] value;

    arn_clock_gate u_gate (
      .clk    (clk),
      .enable (push & write_select[i]),
      .scan_en(scan_en),
      .gclk   (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      value <= wb_data;
    end

    assign entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      stored <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      stored <= (stored | (write_select & {DEPTH{push}})) & ~(read_select & {DEPTH{pop}});
    end
  end

  // output register and skid entry, fed from the oldest entry or straight from the spine, so
  // that fab_wb_ready only reaches registers at the pin
  always_comb begin
    out_next = wb_data & {256{queue_empty}};
    for (int i = 0; i < DEPTH; i++) begin
      out_next |= entry[i] & {256{read_select[i] & stored[i]}};
    end
  end

  arn_skid #(.WIDTH(256), .SKID(1'b1), .OUTPUT_PORT(1'b1)) u_out_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .port_rst_n(port_rst_n),
    .scan_en   (scan_en),
    .enable    (1'b1),
    .hold      (1'b0),
    .in_valid  (~queue_empty | wb_valid),
    .in_ready  (out_ready),
    .in_data   (out_next),
    .in_held   (1'b0),
    .out_valid (fab_wb_valid),
    .out_ready (fab_wb_ready),
    .out_data  (fab_wb_data)
  );

  always_ff @(posedge clk) begin
    sent <= fab_wb_valid & fab_wb_ready;
  end

  // space for every beat taken at ingress and not yet sent, freed one cycle after the transfer
  assign reserved_next = reserved + COUNT_BITS'(row_take) - COUNT_BITS'(sent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      space <= 1'b0;
    end else begin
      reserved <= reserved_next;
      space <= (reserved_next < COUNT_BITS'(CAPACITY));
    end
  end

endmodule
