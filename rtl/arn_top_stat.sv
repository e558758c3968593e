module arn_top_stat
  import arn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic                 scan_en,
  input  logic                 enable,
  input  logic [RANK_BITS-1:0] rank,
  input  logic [30:0]          epsilon,

  input  logic                 sq_valid,
  input  logic [3:0]           sq_slot,
  input  logic [SLICES*32-1:0] sq_sum,

  output logic                 st_out_valid,
  input  logic                 st_out_ready,
  output logic [63:0]          st_out_data,
  input  logic                 st_in_valid,
  output logic                 st_in_ready,
  input  logic [63:0]          st_in_data,

  input  logic                 started,
  input  logic [ROW_BITS-1:0]  first_row,
  input  logic [SLOTS-1:0]     slot_bank,
  input  logic                 row_done,
  input  logic                 row_free,

  output logic                 cmd_valid,
  output logic [3:0]           cmd_slot,
  output logic [31:0]          cmd_scale,
  output logic                 cmd_gbank,
  output logic                 reserve,
  output logic [SLOTS-1:0]     slot_unsent,
  output logic                 stat_error
);

  localparam int SLICE_SUM_LATENCY = sum_latency(SLICES);
  localparam int GROUP_SUM_LATENCY = sum_latency(RANKS + 1);

  // slice sum
  logic [31:0]                  slice_sum;
  logic [SLICE_SUM_LATENCY-1:0] sum_valid_pipe;
  logic [3:0]                   sum_slot_pipe [SLICE_SUM_LATENCY];
  logic                         sum_valid;
  logic [3:0]                   sum_slot;

  // own statistics by slot
  logic [31:0]                  own_value [SLOTS];
  logic [SLOTS-1:0]             own_clock;
  logic [SLOTS-1:0]             own_valid;
  logic [SLOTS-1:0]             send_select;
  logic [SLOTS-1:0]             norm_select;
  logic [31:0]                  send_value;
  logic [31:0]                  norm_value;
  logic [ROW_BITS-1:0]          sum_row;
  logic                         sum_advanced;

  // statistic output
  logic [ROW_BITS-1:0]          send_row;
  logic                         send_advanced;
  logic                         pending;
  logic                         out_ready;
  logic [63:0]                  out_word;
  logic                         take_stored;
  logic                         take_direct;
  logic                         sent;
  logic [3:0]                   sent_slot;

  // replies
  logic                         reply_valid;
  logic [ROW_BITS-1:0]          reply_row;
  logic [RANK_BITS-1:0]         reply_rank;
  logic [30:0]                  reply_value;
  logic [RANK_BITS-1:0]         table_rank;
  logic                         window_on;
  logic [(RANKS-1)*32-1:0]      head_value;
  logic                         head_complete;

  // oldest row
  logic [ROW_BITS-1:0]          norm_row;
  logic                         norm_advanced;
  logic [3:0]                   norm_slot;
  logic [3:0]                   own_head_slot;
  logic                         own_ok;
  logic                         own_hit;
  logic [31:0]                  own_head;
  logic                         own_head_valid;
  logic                         own_clock_head;
  logic [1:0]                   outstanding;
  logic                         commit;

  // group sum and scale
  logic [31:0]                  epsilon_scaled;
  logic [31:0]                  epsilon_term;
  logic [31:0]                  group_sum;
  logic [GROUP_SUM_LATENCY-1:0] group_valid_pipe;
  logic                         scale_busy;
  logic                         scale_idle;

  arn_fp_sum #(.N(SLICES)) u_slice_sum (
    .clk(clk),
    .x  (sq_sum),
    .sum(slice_sum)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid_pipe <= '0;
    end else begin
      sum_valid_pipe <= {sum_valid_pipe[SLICE_SUM_LATENCY-2:0], sq_valid};
    end
  end

  always_ff @(posedge clk) begin
    sum_slot_pipe[0] <= sq_slot;
    for (int i = 1; i < SLICE_SUM_LATENCY; i++) begin
      sum_slot_pipe[i] <= sum_slot_pipe[i-1];
    end
  end

  assign sum_valid = sum_valid_pipe[SLICE_SUM_LATENCY-1];
  assign sum_slot = sum_slot_pipe[SLICE_SUM_LATENCY-1];

  // own statistic store
  for (genvar s = 0; s < SLOTS; s++) begin : g_own
    arn_clock_gate u_gate (
      .clk    (clk),
      .enable (sum_valid && sum_slot == 4'(s)),
      .scan_en(scan_en),
      .gclk   (own_clock[s])
    );

    logic [31:0] value;

    always_ff @(posedge own_clock[s]) begin
      value <= slice_sum;
    end

    assign own_value[s] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid <= '0;
      slot_unsent <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (sum_valid && sum_slot == 4'(s)) begin
          own_valid[s] <= 1'b1;
        end else if (commit && norm_slot == 4'(s)) begin
          own_valid[s] <= 1'b0;
        end
        if (sum_valid && sum_slot == 4'(s)) begin
          slot_unsent[s] <= 1'b1;
        end else if (sent && sent_slot == 4'(s)) begin
          slot_unsent[s] <= 1'b0;
        end
      end
    end
  end

  // store reads as and-or trees on one-hot selects
  for (genvar s = 0; s < SLOTS; s++) begin : g_select
    assign send_select[s] = (send_row[3:0] == 4'(s));
    assign norm_select[s] = (norm_slot == 4'(s));
  end

  always_comb begin
    send_value = '0;
    norm_value = '0;
    for (int s = 0; s < SLOTS; s++) begin
      send_value |= own_value[s] & {32{send_select[s]}};
      norm_value |= own_value[s] & {32{norm_select[s]}};
    end
  end

  // row numbers follow ingress order from the first row after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_row <= '0;
      sum_advanced <= 1'b0;
    end else if (sum_valid) begin
      sum_row <= sum_row + 1'b1;
      sum_advanced <= 1'b1;
    end else if (!sum_advanced) begin
      sum_row <= first_row;
    end
  end

  // statistic output and queue
  assign pending = (send_row != sum_row);
  assign take_stored = out_ready & pending;
  assign take_direct = out_ready & ~pending & sum_valid;
  assign out_word = {13'b0, rank, send_row, pending ? send_value : slice_sum};

  // output register and skid entry, so that st_out_ready only reaches registers at the pin
  arn_skid #(.WIDTH(64), .SKID(1'b1), .OUTPUT_PORT(1'b1)) u_out_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .port_rst_n(port_rst_n),
    .scan_en   (scan_en),
    .enable    (1'b1),
    .hold      (1'b0),
    .in_valid  (pending | sum_valid),
    .in_ready  (out_ready),
    .in_data   (out_word),
    .in_held   (1'b0),
    .out_valid (st_out_valid),
    .out_ready (st_out_ready),
    .out_data  (st_out_data)
  );

  // slot freed one cycle after the transfer
  always_ff @(posedge clk) begin
    sent <= st_out_valid & st_out_ready;
    sent_slot <= st_out_data[32 +: 4];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_row <= '0;
      send_advanced <= 1'b0;
    end else begin
      if (take_stored || take_direct) begin
        send_row <= send_row + 1'b1;
        send_advanced <= 1'b1;
      end else if (!send_advanced) begin
        send_row <= first_row;
      end
    end
  end

  // peer statistic input register
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      st_in_ready <= 1'b0;
    end else begin
      st_in_ready <= enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
      window_on <= 1'b0;
    end else begin
      reply_valid <= st_in_valid & st_in_ready;
      window_on <= started;
    end
  end

  always_ff @(posedge clk) begin
    reply_row <= st_in_data[32 +: ROW_BITS];
    reply_rank <= st_in_data[32 + ROW_BITS +: RANK_BITS];
    reply_value <= st_in_data[30:0];
  end

  // RANK copy beside the reply table, because the register slave is far away. The first word
  // reaches the table three cycles after RANK is written, so the copy is always current.
  always_ff @(posedge clk) begin
    table_rank <= rank;
  end

  arn_top_reply_table u_reply_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rank          (table_rank),
    .reply_valid   (reply_valid),
    .reply_row     (reply_row),
    .reply_rank    (reply_rank),
    .reply_value   (reply_value),
    .window_on     (window_on),
    .oldest_row    (norm_row),
    .release_oldest(commit),
    .head_value    (head_value),
    .head_complete (head_complete),
    .error         (stat_error)
  );

  // own statistic of the oldest row, refetched in the cycle after the oldest row changes
  assign norm_slot = norm_row[3:0];
  assign own_ok = (own_head_slot == norm_slot);
  assign own_hit = sum_valid & (sum_slot == norm_slot);

  arn_clock_gate u_own_head_gate (
    .clk    (clk),
    .enable (own_hit | ~own_ok),
    .scan_en(scan_en),
    .gclk   (own_clock_head)
  );

  always_ff @(posedge own_clock_head) begin
    own_head <= own_hit ? slice_sum : norm_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_head_slot <= '0;
      own_head_valid <= 1'b0;
    end else begin
      own_head_slot <= norm_slot;
      own_head_valid <= own_hit | (own_ok ? own_head_valid : own_valid[norm_slot]);
    end
  end

  // normalization of the oldest row, at most two commands per slice and one egress row each;
  // a row that completes while the previous one is in the group sum or the reciprocal square
  // root waits for it, because the two units take one row at a time
  assign scale_idle = ~(|group_valid_pipe) & ~scale_busy;
  assign commit = head_complete & own_ok & own_head_valid & (outstanding != 2'd2) & row_free & scale_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_row <= '0;
      norm_advanced <= 1'b0;
      outstanding <= '0;
      reserve <= 1'b0;
    end else begin
      if (commit) begin
        norm_row <= norm_row + 1'b1;
        norm_advanced <= 1'b1;
      end else if (!norm_advanced) begin
        norm_row <= first_row;
      end
      if (commit && !row_done) begin
        outstanding <= outstanding + 1'b1;
      end else if (!commit && row_done) begin
        outstanding <= outstanding - 1'b1;
      end
      reserve <= commit;
    end
  end

  // epsilon times 2^13
  always_ff @(posedge clk) begin
    if (epsilon[30:23] == 8'd0) begin
      epsilon_scaled <= '0;
    end else if (epsilon[30:23] == 8'd255) begin
      epsilon_scaled <= (epsilon[22:0] != '0) ? FP32_QNAN : FP32_INF;
    end else if (epsilon[30:23] > 8'd241) begin
      epsilon_scaled <= FP32_INF;
    end else begin
      epsilon_scaled <= {1'b0, epsilon[30:23] + 8'd13, epsilon[22:0]};
    end
  end

  // copy beside the adder, because the scaled value is placed near the register slave. EPSILON
  // changes only while no row is open, so the extra cycle is never seen.
  always_ff @(posedge clk) begin
    epsilon_term <= epsilon_scaled;
  end

  // group sum and reciprocal square root
  arn_fp_sum #(.N(RANKS + 1)) u_group_sum (
    .clk(clk),
    .x  ({epsilon_term, head_value, own_head}),
    .sum(group_sum)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid_pipe <= '0;
    end else begin
      group_valid_pipe <= {group_valid_pipe[GROUP_SUM_LATENCY-2:0], commit};
    end
  end

  arn_rsqrt u_rsqrt (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .start  (group_valid_pipe[GROUP_SUM_LATENCY-1]),
    .s      (group_sum),
    .busy   (scale_busy),
    .done   (cmd_valid),
    .r      (cmd_scale)
  );

  // slot and gamma bank of the one row in the scale path
  always_ff @(posedge clk) begin
    if (commit) begin
      cmd_slot <= norm_slot;
      cmd_gbank <= slot_bank[norm_slot];
    end
  end

endmodule
