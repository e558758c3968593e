module arn_top_reply_table
  import arn_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [RANK_BITS-1:0]      rank,

  input  logic                      reply_valid,
  input  logic [ROW_BITS-1:0]       reply_row,
  input  logic [RANK_BITS-1:0]      reply_rank,
  input  logic [30:0]               reply_value,

  input  logic                      window_on,
  input  logic [ROW_BITS-1:0]       oldest_row,
  input  logic                      release_oldest,

  output logic [(RANKS-1)*32-1:0]   head_value,
  output logic                      head_complete,
  output logic                      error
);

  localparam int PEERS = RANKS - 1;
  localparam int ENTRY_BITS = $clog2(REPLY_ENTRIES);
  localparam int TAG_BITS = ROW_BITS - ENTRY_BITS;

  logic [PEERS-1:0][30:0]     word [REPLY_ENTRIES];
  // packed, since synthesis takes an unpacked array written in every entry for a memory and
  // renames its bits
  logic [REPLY_ENTRIES-1:0][PEERS-1:0] valid;
  logic [TAG_BITS-1:0]        tag [REPLY_ENTRIES];
  logic [REPLY_ENTRIES-1:0]   tag_clock;
  logic [REPLY_ENTRIES-1:0][PEERS-1:0] word_clock;

  logic [ENTRY_BITS-1:0]      entry;
  logic [TAG_BITS-1:0]        reply_tag;
  logic [RANK_BITS-1:0]       peer;
  logic [PEERS-1:0]           entry_valid;
  logic [TAG_BITS-1:0]        entry_tag;
  logic [ROW_BITS-1:0]        distance;
  logic                       in_window;
  logic                       busy;
  logic                       match;
  logic                       duplicate;
  logic                       store;
  logic [REPLY_ENTRIES-1:0]   entry_store;
  logic [PEERS-1:0]           peer_select;

  logic [ENTRY_BITS-1:0]      oldest_entry;
  logic [ENTRY_BITS-1:0]      head_entry;
  logic                       head_ok;
  logic                       head_store;
  logic [PEERS-1:0]           head_hit;
  logic [PEERS-1:0]           head_clock;
  logic [PEERS-1:0][30:0]     head_word;
  logic [PEERS-1:0]           head_valid;
  logic [TAG_BITS-1:0]        head_tag;
  logic [PEERS-1:0][30:0]     oldest_word;
  logic [PEERS-1:0]           oldest_valid;
  logic [TAG_BITS-1:0]        oldest_tag;
  logic [REPLY_ENTRIES-1:0]   reply_select;
  logic [REPLY_ENTRIES-1:0]   oldest_select;

  // reply decode, the own rank has no word
  assign entry = reply_row[ENTRY_BITS-1:0];
  assign reply_tag = reply_row[ROW_BITS-1:ENTRY_BITS];
  assign peer = (reply_rank > rank) ? reply_rank - 1'b1 : reply_rank;

  for (genvar w = 0; w < PEERS; w++) begin : g_peer_select
    assign peer_select[w] = (peer == RANK_BITS'(w));
  end

  // entry reads as and-or trees on one-hot selects
  for (genvar e = 0; e < REPLY_ENTRIES; e++) begin : g_select
    assign reply_select[e] = (entry == ENTRY_BITS'(e));
    assign oldest_select[e] = (oldest_entry == ENTRY_BITS'(e));
  end

  always_comb begin
    entry_valid = '0;
    entry_tag = '0;
    oldest_word = '0;
    oldest_valid = '0;
    oldest_tag = '0;
    for (int e = 0; e < REPLY_ENTRIES; e++) begin
      entry_valid |= valid[e] & {PEERS{reply_select[e]}};
      entry_tag |= tag[e] & {TAG_BITS{reply_select[e]}};
      oldest_word |= word[e] & {PEERS*31{oldest_select[e]}};
      oldest_valid |= valid[e] & {PEERS{oldest_select[e]}};
      oldest_tag |= tag[e] & {TAG_BITS{oldest_select[e]}};
    end
  end

  // outcome

  // a reply outside the 32 rows from the oldest open row, such as a late duplicate of a row
  // already normalized, is dropped so that it cannot claim the entry of a later row
  assign distance = reply_row - oldest_row;
  assign in_window = ~window_on | (distance < ROW_BITS'(REPLY_ENTRIES));
  assign busy = |entry_valid;
  assign match = (entry_tag == reply_tag);
  assign duplicate = |(entry_valid & peer_select);
  assign store = reply_valid & (reply_rank != rank) & in_window & (~busy | (match & ~duplicate));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else begin
      error <= reply_valid & ~store;
    end
  end

  // table, each word written through its own clock gate; the sum takes every sign bit as 0,
  // so it is not stored
  for (genvar e = 0; e < REPLY_ENTRIES; e++) begin : g_entry
    assign entry_store[e] = store & reply_select[e];

    arn_clock_gate u_tag_gate (
      .clk    (clk),
      .enable (entry_store[e]),
      .scan_en(scan_en),
      .gclk   (tag_clock[e])
    );

    logic [TAG_BITS-1:0] tag_value;

    always_ff @(posedge tag_clock[e]) begin
      tag_value <= reply_tag;
    end

    assign tag[e] = tag_value;

    for (genvar w = 0; w < PEERS; w++) begin : g_word
      arn_clock_gate u_word_gate (
        .clk    (clk),
        .enable (entry_store[e] & peer_select[w]),
        .scan_en(scan_en),
        .gclk   (word_clock[e][w])
      );

      logic [30:0] value;

      always_ff @(posedge word_clock[e][w]) begin
        value <= reply_value;
      end

      assign word[e][w] = value;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[e] <= '0;
      end else if (entry_store[e]) begin
        valid[e] <= valid[e] | peer_select;
      end else if (release_oldest && oldest_select[e]) begin
        valid[e] <= '0;
      end
    end
  end

  // copy of the oldest entry, refetched in the cycle after the oldest row changes
  assign oldest_entry = oldest_row[ENTRY_BITS-1:0];
  assign head_ok = (head_entry == oldest_entry);
  assign head_store = store & (entry == oldest_entry);
  assign head_hit = {PEERS{head_store}} & peer_select;

  for (genvar w = 0; w < PEERS; w++) begin : g_head
    arn_clock_gate u_gate (
      .clk    (clk),
      .enable (head_hit[w] | ~head_ok),
      .scan_en(scan_en),
      .gclk   (head_clock[w])
    );

    logic [30:0] value;

    always_ff @(posedge head_clock[w]) begin
      value <= head_hit[w] ? reply_value : oldest_word[w];
    end

    assign head_word[w] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_entry <= '0;
      head_valid <= '0;
    end else begin
      head_entry <= oldest_entry;
      head_valid <= head_hit | (head_ok ? head_valid : oldest_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (head_store) begin
      head_tag <= reply_tag;
    end else if (!head_ok) begin
      head_tag <= oldest_tag;
    end
  end

  for (genvar w = 0; w < PEERS; w++) begin : g_value
    assign head_value[32*w +: 32] = {1'b0, head_word[w]};
  end
  assign head_complete = head_ok & (&head_valid) & (head_tag == oldest_row[ROW_BITS-1:ENTRY_BITS]);

endmodule
