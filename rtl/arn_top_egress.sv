module arn_top_egress
  import arn_pkg::*;
#(
  parameter int CREDIT_DELAY = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,
  input  logic                scan_en,
  input  logic                test_mode,

  input  logic [RANK_BITS-1:0] rank,
  input  logic [ROW_BITS-1:0] first_row,

  input  logic                nm_valid,
  input  logic [255:0]        nm_data,
  input  logic                reserve,
  output logic                row_free,
  output logic                row_done,
  output logic [7:0]          credits,

  output logic                lnk_out_valid,
  output logic [255:0]        lnk_out_data,
  output logic [31:0]         lnk_out_header,
  input  logic                lnk_out_credit
);

  localparam int BUFFER_ROWS = 8;
  localparam int POINTER_BITS = $clog2(BUFFER_ROWS * BEATS_PER_ROW);
  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(BEATS_PER_ROW - 1);

  logic [CREDIT_DELAY-1:0] credit_pipe;
  logic                    credit_in;
  logic [7:0]              credit_count;
  logic [BEAT_BITS-1:0]    gather_beat;
  logic                    gather_clock;
  logic [255:0]            gather_data;
  logic                    bypass_valid;
  logic                    deferred;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   stored;
  logic                    credit_available;
  logic                    buffer_empty;
  logic                    bypass;
  logic                    write_new;
  logic                    write_request;
  logic                    read_request;
  logic                    conflict;
  logic                    write_now;
  logic                    read_now;
  logic                    defer;
  logic                    write_pair;
  logic                    read_pair;

  logic [1:0]              ram_ce;
  logic [1:0]              ram_we;
  logic [1:0][7:0]         ram_addr;
  logic [3:0][127:0]       ram_rdata;
  logic [1:0]              read_clock;
  logic [1:0][255:0]       read_data;
  logic                    read1_valid;
  logic                    read1_pair;
  logic                    read2_valid;
  logic                    read2_pair;
  logic                    read3_valid;
  logic                    read3_pair;

  logic                    out_load;
  logic                    out_clock;
  logic [BEAT_BITS-1:0]    out_beat;
  logic [ROW_BITS-1:0]     out_row;
  logic                    out_advanced;
  logic                    row_sent;
  logic [3:0]              reserved;
  logic [3:0]              reserved_next;

  // credit input, as deep as the reset pipeline, so that a pulse in the first cycle after
  // reset is counted
  always_ff @(posedge clk) begin
    credit_pipe[0] <= lnk_out_credit;
    for (int i = 1; i < CREDIT_DELAY; i++) begin
      credit_pipe[i] <= credit_pipe[i-1];
    end
  end

  assign credit_in = credit_pipe[CREDIT_DELAY-1];

  // row completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_beat <= '0;
      row_done <= 1'b0;
    end else begin
      if (nm_valid) begin
        gather_beat <= gather_beat + 1'b1;
      end
      row_done <= nm_valid & (gather_beat == LAST_BEAT);
    end
  end

  // buffer arbitration
  assign credit_available = (credit_count != '0);
  assign buffer_empty = (stored == '0) & ~deferred & ~read1_valid & ~read2_valid;
  assign bypass = nm_valid & buffer_empty & credit_available;
  assign write_new = nm_valid & ~bypass;
  assign write_request = write_new | deferred;
  assign write_pair = write_pointer[0];
  assign read_request = (stored != '0) & credit_available;
  assign read_pair = read_pointer[0];
  assign conflict = write_request & read_request & (write_pair == read_pair);

  // a read goes first and a fresh beat waits one cycle in the gather register; beats are at
  // least two cycles apart, so the waiting beat is written in the next cycle on a free pair
  assign write_now = deferred | (write_new & ~conflict);
  assign read_now = read_request & ~(conflict & deferred);
  assign defer = write_new & conflict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      deferred <= 1'b0;
      bypass_valid <= 1'b0;
      credit_count <= '0;
    end else begin
      if (write_now || bypass) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_now || bypass) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (write_now && !read_now) begin
        stored <= stored + 1'b1;
      end else if (!write_now && read_now) begin
        stored <= stored - 1'b1;
      end
      deferred <= defer;
      bypass_valid <= bypass;
      credit_count <= credit_count + 8'(credit_in) - 8'(read_now | bypass);
    end
  end

  // STATUS reads a copy, which keeps the counter beside the arbitration
  always_ff @(posedge clk) begin
    credits <= credit_count;
  end

  // gather register, also the buffer write data
  arn_clock_gate u_gather_gate (
    .clk    (clk),
    .enable (nm_valid),
    .scan_en(scan_en),
    .gclk   (gather_clock)
  );

  always_ff @(posedge gather_clock) begin
    gather_data <= nm_data;
  end

  // buffer controls, beat k of a row on pair k mod 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= '0;
      ram_we <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        ram_ce[p] <= (write_now && write_pair == 1'(p)) || (read_now && read_pair == 1'(p));
        ram_we[p] <= write_now && write_pair == 1'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      ram_addr[p] <= (write_now && write_pair == 1'(p)) ? write_pointer[POINTER_BITS-1:1]
                                                        : read_pointer[POINTER_BITS-1:1];
    end
  end

  arn_sram_256x128 u_buffer0 (
    .clk      (clk),
    .test_mode(test_mode),
    .ce       (ram_ce[0]),
    .we       (ram_we[0]),
    .addr     (ram_addr[0]),
    .wdata    (gather_data[127:0]),
    .rdata    (ram_rdata[0])
  );

  arn_sram_256x128 u_buffer1 (
    .clk      (clk),
    .test_mode(test_mode),
    .ce       (ram_ce[0]),
    .we       (ram_we[0]),
    .addr     (ram_addr[0]),
    .wdata    (gather_data[255:128]),
    .rdata    (ram_rdata[1])
  );

  arn_sram_256x128 u_buffer2 (
    .clk      (clk),
    .test_mode(test_mode),
    .ce       (ram_ce[1]),
    .we       (ram_we[1]),
    .addr     (ram_addr[1]),
    .wdata    (gather_data[127:0]),
    .rdata    (ram_rdata[2])
  );

  arn_sram_256x128 u_buffer3 (
    .clk      (clk),
    .test_mode(test_mode),
    .ce       (ram_ce[1]),
    .we       (ram_we[1]),
    .addr     (ram_addr[1]),
    .wdata    (gather_data[255:128]),
    .rdata    (ram_rdata[3])
  );

  // read pipeline, every buffer output registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      read3_valid <= 1'b0;
    end else begin
      read1_valid <= read_now;
      read2_valid <= read1_valid;
      read3_valid <= read2_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_pair <= read_pair;
    read2_pair <= read1_pair;
    read3_pair <= read2_pair;
  end

  for (genvar p = 0; p < 2; p++) begin : g_read
    arn_clock_gate u_gate (
      .clk    (clk),
      .enable (read2_valid && read2_pair == 1'(p)),
      .scan_en(scan_en),
      .gclk   (read_clock[p])
    );

    logic [255:0] value;

    always_ff @(posedge read_clock[p]) begin
      value <= {ram_rdata[2*p+1], ram_rdata[2*p]};
    end

    assign read_data[p] = value;
  end

  // output register
  assign out_load = read3_valid | bypass_valid;
  assign row_sent = out_load & (out_beat == LAST_BEAT);

  arn_clock_gate u_out_gate (
    .clk    (clk),
    .enable (out_load),
    .scan_en(scan_en),
    .gclk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    lnk_out_data <= (gather_data & {256{bypass_valid}})
                  | (read_data[0] & {256{read3_valid & ~read3_pair}})
                  | (read_data[1] & {256{read3_valid & read3_pair}});
    lnk_out_header <= {7'b0, rank, out_beat, out_row};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      lnk_out_valid <= 1'b0;
    end else begin
      lnk_out_valid <= out_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_beat <= '0;
      out_row <= '0;
      out_advanced <= 1'b0;
    end else begin
      if (out_load) begin
        out_beat <= out_beat + 1'b1;
      end
      if (row_sent) begin
        out_row <= out_row + 1'b1;
        out_advanced <= 1'b1;
      end else if (!out_advanced) begin
        out_row <= first_row;
      end
    end
  end

  // egress rows reserved by scale commands
  assign reserved_next = reserved + 4'(reserve) - 4'(row_sent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      row_free <= 1'b0;
    end else begin
      reserved <= reserved_next;
      row_free <= (reserved_next < 4'(BUFFER_ROWS));
    end
  end

endmodule
