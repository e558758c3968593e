`timescale 1ns/1ps

module leoben_arn_tb;

  import arn_pkg::*;

  localparam int BEATS = BEATS_PER_ROW;
  localparam int MAX_SET_ROWS = 256;
  localparam int MAX_LOADS = 16;
  localparam int MAX_ROWS = 256;
  localparam int MAX_ITEMS = (MAX_ROWS + MAX_LOADS) * BEATS;
  localparam int MAX_REPLIES = 2048;
  localparam int MAX_SEGMENTS = 12;

  // reply anchors
  localparam int AT_START = 0;
  localparam int AT_STATISTIC = 1;
  localparam int AT_FIRST_BEAT = 2;
  localparam int AT_LAST_BEAT = 3;
  localparam int AT_EGRESS_DONE = 4;
  localparam int AT_PHASE = 5;
  localparam int AT_REPLIES_DONE = 6;

  localparam int CREDIT_OFF = 0;
  localparam int CREDIT_PLENTY = 1;
  localparam int CREDIT_BUDGET = 2;

  localparam int HOLD_NONE = 0;
  localparam int HOLD_CORE_RELEASE = 1;
  localparam int HOLD_AXI_RELEASE = 2;

  // rows that the bench appends to a case, with their expected results from the numeric
  // rules (each figure below was also run through the reference model):
  // ROW_ROUND_CARRY, every partial takes 0x3f7ffffe + 0x33f20000, which rounds up to 1.0
  // ROW_ADD_OVERFLOW, every partial passes the largest finite value through two finite
  //   squares of 0x7f100000
  // ROW_SQUARE_OVERFLOW, one element of 2^70 squares to infinity, the others are zero
  // ROW_CARRY_CHAIN, every partial takes 0x3f7fffc0 + 0x36800000, whose carry runs
  //   through the whole significand to give 1.0 exactly
  // ROW_SCALE_EDGE, 64 elements of 201 x 2^-9 give T = 0x411dd100 exactly in any order;
  //   with one peer word of 0x460b663c and six of zero, S = 0x460b8db0 and c = 0x3f752c93,
  //   and the exact product y c lies less than 2^-22 below a rounding point, so
  //   mul3(y, c, 1.0) = 0x3ec0 changes with one unit more in c or in y c
  localparam int ROW_ROUND_CARRY = 0;
  localparam int ROW_ADD_OVERFLOW = 1;
  localparam int ROW_SQUARE_OVERFLOW = 2;
  localparam int ROW_CARRY_CHAIN = 3;
  localparam int ROW_SCALE_EDGE = 4;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int STAT_LATENCY_LIMIT = 24;
  localparam int NORM_LATENCY_LIMIT = 32;
  localparam int ROW_INTERVAL_LIMIT = 128;
  localparam int STALL_LIMIT = 5000;
  localparam int AXI_LIMIT = 2000;
  localparam int CYCLE_LIMIT = 120000;

  // clocks and resets
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  // link and statistic ports
  logic lnk_in_valid = 1'b0;
  logic lnk_in_ready;
  logic [255:0] lnk_in_data = '0;
  logic [31:0] lnk_in_header = '0;
  logic lnk_out_valid;
  logic [255:0] lnk_out_data;
  logic [31:0] lnk_out_header;
  logic lnk_out_credit = 1'b0;
  logic st_out_valid;
  logic st_out_ready = 1'b0;
  logic [63:0] st_out_data;
  logic st_in_valid = 1'b0;
  logic st_in_ready;
  logic [63:0] st_in_data = '0;

  // fabric ports
  logic fab_part_valid = 1'b0;
  logic fab_part_ready;
  logic [255:0] fab_part_data = '0;
  logic fab_res_valid = 1'b0;
  logic fab_res_ready;
  logic [255:0] fab_res_data = '0;
  logic fab_res_gamma = 1'b0;
  logic fab_wb_valid;
  logic fab_wb_ready = 1'b0;
  logic [255:0] fab_wb_data;

  // register port
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  leoben_arn dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lnk_in_valid(lnk_in_valid),
    .lnk_in_ready(lnk_in_ready),
    .lnk_in_data(lnk_in_data),
    .lnk_in_header(lnk_in_header),
    .lnk_out_valid(lnk_out_valid),
    .lnk_out_data(lnk_out_data),
    .lnk_out_header(lnk_out_header),
    .lnk_out_credit(lnk_out_credit),
    .st_out_valid(st_out_valid),
    .st_out_ready(st_out_ready),
    .st_out_data(st_out_data),
    .st_in_valid(st_in_valid),
    .st_in_ready(st_in_ready),
    .st_in_data(st_in_data),
    .fab_part_valid(fab_part_valid),
    .fab_part_ready(fab_part_ready),
    .fab_part_data(fab_part_data),
    .fab_res_valid(fab_res_valid),
    .fab_res_ready(fab_res_ready),
    .fab_res_data(fab_res_data),
    .fab_res_gamma(fab_res_gamma),
    .fab_wb_valid(fab_wb_valid),
    .fab_wb_ready(fab_wb_ready),
    .fab_wb_data(fab_wb_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  // case data
  string test_name = "workload";
  string set_name = "mixed";
  logic [255:0] set_input [MAX_SET_ROWS * BEATS * 3];
  logic [255:0] set_writeback [MAX_SET_ROWS * BEATS];
  logic [255:0] set_egress [MAX_SET_ROWS * BEATS];
  logic [31:0] set_statistic [MAX_SET_ROWS];
  logic [255:0] set_gamma [MAX_LOADS * BEATS];
  logic [63:0] test_rows [MAX_ROWS];
  logic [31:0] test_headers [MAX_ROWS * BEATS];
  logic [31:0] test_stream [MAX_ITEMS];
  logic [127:0] test_replies [MAX_REPLIES];
  logic [255:0] test_segments [MAX_SEGMENTS];

  // bench state
  int cycle = 0;
  int failures = 0;
  int mismatches = 0;
  string first_mismatch = "";
  logic [31:0] random_state = 32'h2545_f491;

  // segment
  int segment = -1;
  bit segment_active = 1'b0;
  bit expect_active = 1'b0;
  int row_first = 0;
  int row_count = 0;
  int item_first = 0;
  int item_count = 0;
  int reply_first = 0;
  int reply_count = 0;
  logic [2:0] segment_rank = '0;
  int segment_stat_errors = 0;
  int segment_ingress_errors = 0;
  int progress_cycle = 0;

  // stream drivers
  int lnk_next = 0;
  int part_next = 0;
  int res_next = 0;
  int res_rows = 0;
  bit lnk_offer = 1'b0;
  bit part_offer = 1'b0;
  bit res_offer = 1'b0;
  int reply_offer = -1;
  int replies_sent = 0;
  int reply_due [MAX_REPLIES];
  bit reply_sent [MAX_REPLIES];
  int stat_errors_sent = 0;
  bit rows_held = 1'b0;
  bit link_held = 1'b0;
  int lnk_gap = 0;
  int part_gap = 0;
  int res_gap = 0;
  int beats_accepted = 0;
  int ingress_lead = 0;
  int gamma_beats = 0;
  int loads_done = 0;

  // output monitors
  int wb_next = 0;
  int st_next = 0;
  int out_next = 0;
  bit wb_stalled = 1'b0;
  logic [255:0] wb_held = '0;
  bit st_stalled = 1'b0;
  logic [63:0] st_held = '0;
  bit st_head_seen = 1'b0;
  int credits = 0;
  int st_ready_low_cycle = 0;

  // per-row events, by test row
  int first_beat_cycle [MAX_ROWS];
  int last_beat_cycle [MAX_ROWS];
  int gamma_before_row [MAX_ROWS];
  int stat_valid_cycle [MAX_ROWS];
  int stat_cycle [MAX_ROWS];
  int egress_done_cycle [MAX_ROWS];
  int writeback_cycle [MAX_ROWS];
  int replies_in [MAX_ROWS];
  int first_reply_cycle [MAX_ROWS];
  int last_reply_cycle [MAX_ROWS];
  int credits_at_reply [MAX_ROWS];
  int stat_latency [MAX_ROWS];
  int norm_latency [MAX_ROWS];

  // sink readiness
  int wb_ready_percent = 100;
  int st_ready_percent = 100;

  // credits
  int credit_mode = CREDIT_PLENTY;
  int credit_limit = 240;
  int credit_percent = 100;
  int credit_budget = 0;
  bit credit_at_release = 1'b0;
  int credit_reset_tail = 0;

  // egress with test_mode high, compared but not required to match
  bit egress_blind = 1'b0;
  bit egress_first_free = 1'b0;
  int blind_beats = 0;
  int blind_matches = 0;

  // rows normalized with test_mode high, compared quarter by quarter
  bit gamma_blind = 1'b0;
  int gamma_blind_beats = 0;
  int gamma_blind_matches [SLICES];

  // egress drain measurement
  bit drain_armed = 1'b0;
  int drain_last_row = 0;
  int drain_beats = 0;
  int drain_start = -1;
  int drain_cycles = -1;

  // resets
  bit core_reset_request = 1'b0;
  int core_reset_length = 24;
  int core_reset_count = 0;
  int core_reset_cycle = 0;
  int core_release_cycle = 0;
  bit core_released_now = 1'b0;
  bit core_entering = 1'b0;
  int core_reset_edges = 0;
  int core_reset_axi_edges = 0;
  bit credit_at_reset_edge = 1'b0;
  bit axi_reset_request = 1'b0;
  int axi_reset_length = 24;
  int axi_reset_count = 0;
  bit axi_released_now = 1'b0;
  int axi_reset_edges = 0;
  bit reset_after_write = 1'b0;
  bit reset_after_read = 1'b0;
  bit configured = 1'b0;
  int configured_cycle = 0;

  // register model, cleared by a core reset
  logic [2:0] model_rank = '0;
  logic [30:0] model_epsilon = '0;

  // register master
  bit write_busy = 1'b0;
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobe = '0;
  int write_aw_delay = 0;
  int write_w_delay = 0;
  bit write_aw_done = 1'b0;
  bit write_w_done = 1'b0;
  int write_hold = HOLD_NONE;
  bit write_aborted = 1'b0;
  logic [1:0] write_response = '0;
  int write_start_cycle = 0;
  int write_accept_cycle = 0;
  bit write_part_in_reset = 1'b0;
  bit write_accept_in_reset = 1'b0;
  bit read_busy = 1'b0;
  logic [11:0] read_address = '0;
  int read_hold = HOLD_NONE;
  bit read_ar_done = 1'b0;
  bit read_ar_in_reset = 1'b0;
  bit read_aborted = 1'b0;
  logic [31:0] read_data = '0;
  logic [1:0] read_response = '0;
  int read_start_cycle = 0;
  int bready_percent = 100;
  int rready_percent = 100;
  bit b_stalled = 1'b0;
  logic [1:0] b_held = '0;
  bit r_stalled = 1'b0;
  logic [33:0] r_held = '0;

  // background register accesses
  logic [1:0] background_response [4];
  logic [31:0] background_data [4];
  bit background_done [4];
  bit background_aborted [4];

  // random numbers
  function automatic logic [31:0] random_word();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic bit chance(int percent);
    return (random_word() % 100) < percent;
  endfunction

  function automatic logic [255:0] random_wide();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32 * i +: 32] = random_word();
    end
    return value;
  endfunction

  // case helpers
  function automatic int set_row(int row);
    return int'(test_rows[row][15:0]);
  endfunction

  function automatic logic [15:0] row_number(int row);
    return test_rows[row][31:16];
  endfunction

  function automatic logic [31:0] egress_header(int row, int beat);
    return {7'd0, segment_rank, beat[5:0], row_number(row)};
  endfunction

  function automatic logic [63:0] statistic_word(int row);
    return {13'd0, segment_rank, row_number(row), set_statistic[set_row(row)]};
  endfunction

  function automatic logic [31:0] status_word(int slots, bit is_configured, int credit_count, int stat_errors,
                                              int ingress_errors);
    return {ingress_errors[7:0], stat_errors[7:0], credit_count[7:0], 2'b00, is_configured, slots[4:0]};
  endfunction

  function automatic logic [31:0] layer_word();
    return {15'd0, loads_done[0], loads_done[15:0]};
  endfunction

  // reporting
  task automatic stop_bench(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $finish;
  endtask

  task automatic check(bit condition, string message);
    if (!condition) begin
      failures++;
      if (failures <= 20) begin
        $display("CHECK FAILED cycle %0d: %s", cycle, message);
      end
    end
  endtask

  task automatic mismatch(string port, int row, int beat, logic [255:0] expected, logic [255:0] got, int width);
    string line;
    int element;
    mismatches++;
    line = $sformatf("cycle %0d port %s row 0x%04h beat %0d", cycle, port, row_number(row), beat);
    if (width == 256) begin
      element = 0;
      while (element < 15 && expected[16 * element +: 16] == got[16 * element +: 16]) begin
        element++;
      end
      line = {line, $sformatf(" element %0d expected %04h got %04h", 16 * beat + element,
                              expected[16 * element +: 16], got[16 * element +: 16])};
    end
    if (mismatches == 1) begin
      first_mismatch = line;
    end
    if (mismatches <= 10) begin
      $display("MISMATCH %s", line);
      $display("  expected %064h", expected);
      $display("  got      %064h", got);
    end
  endtask

  task automatic unexpected(string port);
    mismatches++;
    if (mismatches == 1) begin
      first_mismatch = $sformatf("cycle %0d port %s unexpected transfer", cycle, port);
    end
    if (mismatches <= 10) begin
      $display("MISMATCH cycle %0d port %s: transfer with no expected beat", cycle, port);
    end
  endtask

  // case files
  task automatic require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      stop_bench($sformatf("case file %s is missing, run tests/cases/gen_cases.py", path));
    end
    $fclose(handle);
  endtask

  task automatic load_case();
    string set_dir;
    string test_dir;
    set_dir = {"tests/cases/set_", set_name};
    test_dir = {"tests/cases/", test_name};
    require_file({set_dir, "/input.hex"});
    require_file({test_dir, "/segments.hex"});
    $readmemh({set_dir, "/input.hex"}, set_input);
    $readmemh({set_dir, "/writeback.hex"}, set_writeback);
    $readmemh({set_dir, "/egress.hex"}, set_egress);
    $readmemh({set_dir, "/statistic.hex"}, set_statistic);
    $readmemh({set_dir, "/gamma.hex"}, set_gamma);
    $readmemh({test_dir, "/rows.hex"}, test_rows);
    $readmemh({test_dir, "/headers.hex"}, test_headers);
    $readmemh({test_dir, "/stream.hex"}, test_stream);
    $readmemh({test_dir, "/replies.hex"}, test_replies);
    $readmemh({test_dir, "/segments.hex"}, test_segments);
  endtask

  task automatic clear_rows();
    for (int index = 0; index < MAX_SEGMENTS; index++) begin
      test_segments[index] = '0;
    end
    for (int row = 0; row < MAX_ROWS; row++) begin
      first_beat_cycle[row] = -1;
      last_beat_cycle[row] = -1;
      gamma_before_row[row] = 0;
      stat_valid_cycle[row] = -1;
      stat_cycle[row] = -1;
      egress_done_cycle[row] = -1;
      writeback_cycle[row] = -1;
      replies_in[row] = 0;
      first_reply_cycle[row] = -1;
      last_reply_cycle[row] = -1;
      credits_at_reply[row] = 0;
      stat_latency[row] = -1;
      norm_latency[row] = -1;
    end
    for (int reply = 0; reply < MAX_REPLIES; reply++) begin
      reply_due[reply] = -1;
      reply_sent[reply] = 1'b0;
    end
    for (int slot = 0; slot < 4; slot++) begin
      background_done[slot] = 1'b0;
      background_aborted[slot] = 1'b0;
      background_response[slot] = '0;
      background_data[slot] = '0;
    end
  endtask

  // replies
  task automatic fire_anchor(int kind, int row, int at);
    logic [127:0] record;
    for (int reply = reply_first; reply < reply_first + reply_count; reply++) begin
      record = test_replies[reply];
      if (int'(record[83:80]) == kind && (kind == AT_START || int'(record[79:64]) == row)) begin
        reply_due[reply] = at + int'(record[127:104]);
      end
    end
  endtask

  function automatic bit replies_pending();
    for (int reply = reply_first; reply < reply_first + reply_count; reply++) begin
      if (!reply_sent[reply] && reply_due[reply] >= 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int count_anchored(input int kind);
    int count;
    count = 0;
    for (int reply = reply_first; reply < reply_first + reply_count; reply++) begin
      if (int'(test_replies[reply][83:80]) == kind) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int pick_reply();
    int best;
    best = -1;
    for (int reply = reply_first; reply < reply_first + reply_count; reply++) begin
      if (!reply_sent[reply] && reply_due[reply] >= 0 && reply_due[reply] <= cycle) begin
        if (best < 0 || reply_due[reply] < reply_due[best]) begin
          best = reply;
        end
      end
    end
    return best;
  endfunction

  // resets
  task automatic enter_core_reset();
    segment_active = 1'b0;
    expect_active = 1'b0;
    lnk_offer = 1'b0;
    part_offer = 1'b0;
    res_offer = 1'b0;
    reply_offer = -1;
    credits = 0;
    configured = 1'b0;
    loads_done = 0;
    wb_stalled = 1'b0;
    st_stalled = 1'b0;
    drain_armed = 1'b0;
    stat_errors_sent = 0;
    model_rank = '0;
    model_epsilon = '0;
  endtask

  task automatic enter_axi_reset();
    if (write_busy) begin
      write_busy = 1'b0;
      write_aborted = 1'b1;
    end
    if (read_busy) begin
      read_busy = 1'b0;
      read_aborted = 1'b1;
    end
    b_stalled = 1'b0;
    r_stalled = 1'b0;
    stat_errors_sent = 0;
  endtask

  // drive, a little after each clk edge
  task automatic drive();
    int row;
    int beat;
    int set_index;
    logic [31:0] item;

    core_released_now = 1'b0;
    axi_released_now = 1'b0;
    core_entering = 1'b0;

    // the sources and the master are reset by the same edge as the block, so they
    // drive that edge as usual and drop their traffic after it
    if (!rst_n) begin
      core_reset_count++;
      if (core_reset_count == 1) begin
        enter_core_reset();
      end
      if (core_reset_count >= core_reset_length && axi_clk) begin
        rst_n = 1'b1;
        core_released_now = 1'b1;
        core_release_cycle = cycle;
      end
    end else if (core_reset_request) begin
      core_reset_request = 1'b0;
      rst_n = 1'b0;
      core_reset_count = 0;
      core_reset_cycle = cycle;
      core_reset_edges = 0;
      core_reset_axi_edges = 0;
      core_entering = 1'b1;
    end

    if (axi_clk) begin
      if (!axi_aresetn) begin
        axi_reset_count += 2;
        if (axi_reset_count == 2) begin
          enter_axi_reset();
        end
        if (axi_reset_count >= axi_reset_length) begin
          axi_aresetn = 1'b1;
          axi_released_now = 1'b1;
        end
      end else if (axi_reset_request) begin
        axi_reset_request = 1'b0;
        axi_aresetn = 1'b0;
        axi_reset_count = 0;
        axi_reset_edges = 0;
      end
    end

    // sources
    if (segment_active && (rst_n || core_entering)) begin
      if (!rows_held && !link_held && !lnk_offer && lnk_next < row_count * BEATS && !chance(lnk_gap)) begin
        lnk_offer = 1'b1;
      end
      if (!rows_held && !link_held && !part_offer && part_next < row_count * BEATS && !chance(part_gap)) begin
        part_offer = 1'b1;
      end
      if (!rows_held && !res_offer && res_next < item_count && !chance(res_gap)) begin
        res_offer = 1'b1;
      end
      if (reply_offer < 0) begin
        reply_offer = pick_reply();
      end
    end

    lnk_in_valid = lnk_offer;
    if (lnk_offer) begin
      row = row_first + lnk_next / BEATS;
      beat = lnk_next % BEATS;
      lnk_in_data = set_input[(set_row(row) * BEATS + beat) * 3];
      lnk_in_header = test_headers[row * BEATS + beat];
    end else begin
      lnk_in_data = random_wide();
      lnk_in_header = random_word();
    end

    fab_part_valid = part_offer;
    if (part_offer) begin
      row = row_first + part_next / BEATS;
      beat = part_next % BEATS;
      fab_part_data = set_input[(set_row(row) * BEATS + beat) * 3 + 1];
    end else begin
      fab_part_data = random_wide();
    end

    fab_res_valid = res_offer;
    if (res_offer) begin
      item = test_stream[item_first + res_next];
      set_index = int'(item[30:6]);
      beat = int'(item[5:0]);
      fab_res_gamma = item[31];
      if (item[31]) begin
        fab_res_data = set_gamma[set_index * BEATS + beat];
      end else begin
        fab_res_data = set_input[(set_row(set_index) * BEATS + beat) * 3 + 2];
      end
    end else begin
      fab_res_gamma = random_word() > 32'h8000_0000;
      fab_res_data = random_wide();
    end

    st_in_valid = reply_offer >= 0;
    if (reply_offer >= 0) begin
      st_in_data = test_replies[reply_offer][63:0];
    end else begin
      st_in_data = {random_word(), random_word()};
    end

    // credits
    lnk_out_credit = 1'b0;
    if (rst_n || (core_entering && credit_mode == CREDIT_PLENTY)) begin
      case (credit_mode)
        CREDIT_PLENTY: lnk_out_credit = credits < credit_limit && chance(credit_percent);
        CREDIT_BUDGET: begin
          if (credit_budget > 0 && credits < credit_limit && chance(credit_percent)) begin
            lnk_out_credit = 1'b1;
            credit_budget--;
          end
        end
        default: lnk_out_credit = 1'b0;
      endcase
    end else if (credit_reset_tail > 0 && core_reset_count + credit_reset_tail >= core_reset_length) begin
      lnk_out_credit = 1'b1;
    end
    if (core_entering && credit_at_reset_edge) begin
      lnk_out_credit = 1'b1;
      credit_at_reset_edge = 1'b0;
    end
    if (core_released_now && credit_at_release) begin
      lnk_out_credit = 1'b1;
      credit_at_release = 1'b0;
      credit_reset_tail = 0;
    end

    // sinks
    fab_wb_ready = chance(wb_ready_percent);
    st_out_ready = chance(st_ready_percent);

    if (axi_clk) begin
      drive_axi();
    end
  endtask

  task automatic drive_axi();
    bit aw_on;
    bit w_on;
    bit ar_on;

    if (!axi_aresetn && axi_reset_count > 0) begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      return;
    end

    if (write_busy && write_hold == HOLD_CORE_RELEASE && core_released_now) begin
      write_hold = HOLD_NONE;
    end
    if (write_busy && write_hold == HOLD_AXI_RELEASE && axi_released_now) begin
      write_hold = HOLD_NONE;
    end
    if (read_busy && read_hold == HOLD_CORE_RELEASE && core_released_now) begin
      read_hold = HOLD_NONE;
    end
    if (read_busy && read_hold == HOLD_AXI_RELEASE && axi_released_now) begin
      read_hold = HOLD_NONE;
    end

    aw_on = 1'b0;
    w_on = 1'b0;
    if (write_busy && write_hold == HOLD_NONE) begin
      if (!write_aw_done) begin
        if (write_aw_delay > 0) begin
          write_aw_delay--;
        end else begin
          aw_on = 1'b1;
        end
      end
      if (!write_w_done) begin
        if (write_w_delay > 0) begin
          write_w_delay--;
        end else begin
          w_on = 1'b1;
        end
      end
    end
    axi_awvalid = aw_on;
    axi_awaddr = aw_on ? write_address : 12'(random_word());
    axi_wvalid = w_on;
    axi_wdata = w_on ? write_data : random_word();
    axi_wstrb = w_on ? write_strobe : 4'(random_word());

    ar_on = read_busy && read_hold == HOLD_NONE && !read_ar_done;
    axi_arvalid = ar_on;
    axi_araddr = ar_on ? read_address : 12'(random_word());

    axi_bready = chance(bready_percent);
    axi_rready = chance(rready_percent);
  endtask

  // sample, just before each clk edge
  task automatic sample();
    cycle++;
    check_reset_rules();
    if (rst_n) begin
      sample_ingress();
      sample_replies();
      sample_writeback();
      sample_statistic();
      sample_egress();
      if (lnk_out_credit) begin
        credits++;
      end
    end else begin
      wb_stalled = 1'b0;
      st_stalled = 1'b0;
    end
    if (!st_out_ready) begin
      st_ready_low_cycle = cycle;
    end
    if (!axi_clk) begin
      sample_axi();
    end
    watchdog();
  endtask

  // readies and valids may be high only at the first edge that samples the reset low
  task automatic check_reset_rules();
    if (!rst_n) begin
      core_reset_edges++;
      if (core_reset_edges > 1) begin
        assert (!lnk_in_ready && !fab_part_ready && !fab_res_ready && !st_in_ready)
        else $error("cycle %0d: ready high at clk edge %0d with rst_n low (lnk_in %0d, fab_part %0d, fab_res %0d, st_in %0d)",
                    cycle, core_reset_edges, lnk_in_ready, fab_part_ready, fab_res_ready, st_in_ready);
        assert (!lnk_out_valid && !st_out_valid && !fab_wb_valid)
        else $error("cycle %0d: valid high at clk edge %0d with rst_n low (lnk_out %0d, st_out %0d, fab_wb %0d)",
                    cycle, core_reset_edges, lnk_out_valid, st_out_valid, fab_wb_valid);
      end
    end else if (!configured) begin
      assert (!lnk_in_ready && !fab_part_ready && !fab_res_ready && !st_in_ready)
      else $error("cycle %0d: ready high before RANK is written (lnk_in %0d, fab_part %0d, fab_res %0d, st_in %0d)",
                  cycle, lnk_in_ready, fab_part_ready, fab_res_ready, st_in_ready);
    end else if (cycle - configured_cycle > 32) begin
      assert (st_in_ready)
      else $error("cycle %0d: st_in_ready is low while the core is configured", cycle);
    end
  endtask

  task automatic sample_ingress();
    int row;
    int beat;
    int lead;
    logic [31:0] item;

    if (lnk_in_valid && lnk_in_ready) begin
      lnk_next++;
      lnk_offer = 1'b0;
      progress_cycle = cycle;
    end
    if (fab_part_valid && fab_part_ready) begin
      part_next++;
      part_offer = 1'b0;
      progress_cycle = cycle;
    end
    if (fab_res_valid && fab_res_ready) begin
      item = test_stream[item_first + res_next];
      res_next++;
      res_offer = 1'b0;
      progress_cycle = cycle;
      if (item[31]) begin
        gamma_beats++;
        if (item[5:0] == 6'd63) begin
          loads_done++;
        end
      end else begin
        if (item[5:0] == 6'd0) begin
          gamma_before_row[row_first + res_rows / BEATS] = gamma_beats;
        end
        res_rows++;
      end
    end

    // a row beat is there once the last of its three streams has delivered it
    while (beats_accepted < lnk_next && beats_accepted < part_next && beats_accepted < res_rows) begin
      row = row_first + beats_accepted / BEATS;
      beat = beats_accepted % BEATS;
      beats_accepted++;
      if (beat == 0) begin
        first_beat_cycle[row] = cycle;
        fire_anchor(AT_FIRST_BEAT, row, cycle);
      end
      if (beat == BEATS - 1) begin
        last_beat_cycle[row] = cycle;
        fire_anchor(AT_LAST_BEAT, row, cycle);
      end
    end

    lead = lnk_next;
    if (part_next > lead) begin
      lead = part_next;
    end
    if (res_rows > lead) begin
      lead = res_rows;
    end
    if (lead - beats_accepted > ingress_lead) begin
      ingress_lead = lead - beats_accepted;
    end
  endtask

  task automatic sample_replies();
    logic [127:0] record;
    int target;
    if (st_in_valid && st_in_ready) begin
      record = test_replies[reply_offer];
      // a word marked exact must leave in the cycle after it falls due
      if (record[86]) begin
        check(cycle == reply_due[reply_offer] + 1,
              $sformatf("peer word for row 0x%04h taken %0d cycles late", record[47:32],
                        cycle - reply_due[reply_offer] - 1));
      end
      reply_sent[reply_offer] = 1'b1;
      replies_sent++;
      reply_offer = -1;
      progress_cycle = cycle;
      if (record[85]) begin
        stat_errors_sent++;
      end
      if (record[84]) begin
        target = int'(record[103:88]);
        replies_in[target]++;
        if (replies_in[target] == 1) begin
          first_reply_cycle[target] = cycle;
        end
        if (replies_in[target] == 7) begin
          last_reply_cycle[target] = cycle;
          credits_at_reply[target] = credits;
          fire_anchor(AT_REPLIES_DONE, target, cycle);
        end
      end
    end
  endtask

  task automatic sample_writeback();
    int row;
    int beat;
    logic [255:0] expected;
    if (wb_stalled) begin
      assert (fab_wb_valid && fab_wb_data == wb_held)
      else $error("cycle %0d: fab_wb beat changed or withdrawn before fab_wb_ready", cycle);
    end
    if (fab_wb_valid && fab_wb_ready) begin
      progress_cycle = cycle;
      if (!expect_active || wb_next >= row_count * BEATS) begin
        unexpected("fab_wb");
      end else begin
        row = row_first + wb_next / BEATS;
        beat = wb_next % BEATS;
        check(wb_next < beats_accepted,
              $sformatf("fab_wb beat %0d of row 0x%04h before all three of its ingress beats", beat,
                        row_number(row)));
        if (beat == 0) begin
          writeback_cycle[row] = cycle;
        end
        if (beat == 0 && row - SLOTS >= row_first) begin
          check(stat_cycle[row - SLOTS] >= 0,
                $sformatf("row 0x%04h taken before the statistic word of row 0x%04h was sent", row_number(row),
                          row_number(row - SLOTS)));
        end
        expected = set_writeback[set_row(row) * BEATS + beat];
        if (fab_wb_data != expected) begin
          mismatch("fab_wb_data", row, beat, expected, fab_wb_data, 256);
        end
        wb_next++;
      end
    end
    wb_stalled = fab_wb_valid && !fab_wb_ready;
    wb_held = fab_wb_data;
  endtask

  task automatic sample_statistic();
    int row;
    bit quiet;
    logic [63:0] expected;
    if (st_stalled) begin
      assert (st_out_valid && st_out_data == st_held)
      else $error("cycle %0d: st_out word changed or withdrawn before st_out_ready", cycle);
    end
    if (st_out_valid) begin
      if (!expect_active || st_next >= row_count) begin
        if (st_out_ready) begin
          unexpected("st_out");
        end
      end else begin
        row = row_first + st_next;
        if (!st_head_seen) begin
          st_head_seen = 1'b1;
          stat_valid_cycle[row] = cycle;
          if (last_beat_cycle[row] < 0) begin
            check(0, $sformatf("statistic of row 0x%04h before its last beat", row_number(row)));
          end else begin
            quiet = st_ready_low_cycle < last_beat_cycle[row]
                    && (st_next == 0 || stat_cycle[row - 1] < last_beat_cycle[row]);
            if (quiet) begin
              stat_latency[row] = cycle - last_beat_cycle[row];
              check(stat_latency[row] <= STAT_LATENCY_LIMIT,
                    $sformatf("statistic latency of row 0x%04h is %0d cycles", row_number(row), stat_latency[row]));
            end
          end
        end
        if (st_out_ready) begin
          expected = statistic_word(row);
          if (st_out_data != expected) begin
            mismatch("st_out_data", row, 0, {192'd0, expected}, {192'd0, st_out_data}, 64);
          end
          stat_cycle[row] = cycle;
          fire_anchor(AT_STATISTIC, row, cycle);
          st_next++;
          st_head_seen = 1'b0;
          progress_cycle = cycle;
        end
      end
    end
    st_stalled = st_out_valid && !st_out_ready;
    st_held = st_out_data;
  endtask

  task automatic sample_egress();
    int row;
    int beat;
    bit quiet;
    logic [31:0] header;
    logic [255:0] expected;
    if (!lnk_out_valid) begin
      return;
    end
    assert (credits > 0)
    else $error("cycle %0d: lnk_out beat sent without a credit", cycle);
    credits--;
    progress_cycle = cycle;
    if (!expect_active || out_next >= row_count * BEATS) begin
      unexpected("lnk_out");
      return;
    end
    row = row_first + out_next / BEATS;
    beat = out_next % BEATS;
    header = egress_header(row, beat);
    expected = set_egress[set_row(row) * BEATS + beat];
    if (lnk_out_header != header) begin
      mismatch("lnk_out_header", row, beat, {224'd0, header}, {224'd0, lnk_out_header}, 32);
    end
    if (gamma_blind) begin
      gamma_blind_beats++;
      for (int quarter = 0; quarter < SLICES; quarter++) begin
        if (lnk_out_data[64 * quarter +: 64] == expected[64 * quarter +: 64]) begin
          gamma_blind_matches[quarter]++;
        end
      end
    end else if (egress_blind) begin
      blind_beats++;
      if (lnk_out_data == expected) begin
        blind_matches++;
      end
    end else if (lnk_out_data != expected && !(egress_first_free && beat == 0)) begin
      mismatch("lnk_out_data", row, beat, expected, lnk_out_data, 256);
    end
    if (beat == 0) begin
      check(last_beat_cycle[row] >= 0 && last_beat_cycle[row] < cycle,
            $sformatf("row 0x%04h leaves before its own statistic was formed", row_number(row)));
      if (last_reply_cycle[row] < 0) begin
        check(0, $sformatf("row 0x%04h leaves before its last peer statistic", row_number(row)));
      end else begin
        quiet = stat_valid_cycle[row] >= 0 && stat_valid_cycle[row] <= last_reply_cycle[row]
                && credits_at_reply[row] > 0
                && (row == row_first || (egress_done_cycle[row - 1] >= 0
                                         && egress_done_cycle[row - 1] < last_reply_cycle[row]));
        if (quiet) begin
          norm_latency[row] = cycle - last_reply_cycle[row];
          check(norm_latency[row] <= NORM_LATENCY_LIMIT,
                $sformatf("normalization latency of row 0x%04h is %0d cycles", row_number(row), norm_latency[row]));
        end
      end
    end
    if (drain_armed && drain_start < 0) begin
      drain_start = cycle;
    end
    if (beat == BEATS - 1) begin
      egress_done_cycle[row] = cycle;
      fire_anchor(AT_EGRESS_DONE, row, cycle);
      if (drain_armed && row == drain_last_row) begin
        drain_cycles = cycle - drain_start + 1;
        drain_armed = 1'b0;
      end
    end
    out_next++;
  endtask

  task automatic sample_axi();
    bit take_aw;
    bit take_w;
    bit take_b;
    bit take_ar;
    bit take_r;
    bit ready_free;
    bit response_free;

    // reset edges, counted on axi_clk
    if (!rst_n) begin
      core_reset_axi_edges++;
    end
    if (!axi_aresetn) begin
      axi_reset_edges++;
    end
    ready_free = (rst_n || core_reset_axi_edges == 1) && (axi_aresetn || axi_reset_edges == 1);
    response_free = axi_aresetn || axi_reset_edges == 1;
    if (!axi_aresetn) begin
      assert (response_free || (!axi_awready && !axi_wready && !axi_arready && !axi_bvalid && !axi_rvalid))
      else $error("cycle %0d: AXI handshake high at axi_clk edge %0d with axi_aresetn low (aw %0d, w %0d, ar %0d, b %0d, r %0d)",
                  cycle, axi_reset_edges, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid);
    end
    if (!rst_n) begin
      assert (ready_free || (!axi_awready && !axi_wready && !axi_arready))
      else $error("cycle %0d: AXI ready high at axi_clk edge %0d with rst_n low (aw %0d, w %0d, ar %0d)",
                  cycle, core_reset_axi_edges, axi_awready, axi_wready, axi_arready);
    end
    if (!axi_aresetn) begin
      b_stalled = 1'b0;
      r_stalled = 1'b0;
      return;
    end
    take_aw = axi_awvalid && axi_awready;
    take_w = axi_wvalid && axi_wready;
    take_b = axi_bvalid && axi_bready;
    take_ar = axi_arvalid && axi_arready;
    take_r = axi_rvalid && axi_rready;

    if (b_stalled) begin
      assert (axi_bvalid && axi_bresp == b_held)
      else $error("cycle %0d: B changed or withdrawn before bready", cycle);
    end
    if (axi_bvalid) begin
      assert (write_busy && write_aw_done && write_w_done)
      else $error("cycle %0d: B without an accepted write", cycle);
    end
    if (take_b) begin
      write_response = axi_bresp;
      write_busy = 1'b0;
      check(!write_accept_in_reset || axi_bresp == SLVERR,
            $sformatf("write to 0x%03h accepted with rst_n low answered %0d, expected SLVERR", write_address,
                      axi_bresp));
      if (axi_bresp == OKAY && !write_accept_in_reset && core_reset_cycle < write_accept_cycle) begin
        apply_write();
      end
    end
    b_stalled = axi_bvalid && !axi_bready;
    b_held = axi_bresp;

    if (r_stalled) begin
      assert (axi_rvalid && {axi_rresp, axi_rdata} == r_held)
      else $error("cycle %0d: R changed or withdrawn before rready", cycle);
    end
    if (axi_rvalid) begin
      assert (read_busy && read_ar_done)
      else $error("cycle %0d: R without an accepted read", cycle);
    end
    if (take_r) begin
      check(!read_ar_in_reset || axi_rresp == SLVERR,
            $sformatf("read of 0x%03h accepted with rst_n low answered %0d, expected SLVERR", read_address,
                      axi_rresp));
      read_data = axi_rdata;
      read_response = axi_rresp;
      read_busy = 1'b0;
    end
    r_stalled = axi_rvalid && !axi_rready;
    r_held = {axi_rresp, axi_rdata};

    if (take_aw) begin
      write_aw_done = 1'b1;
    end
    if (take_w) begin
      write_w_done = 1'b1;
    end
    if ((take_aw || take_w) && !rst_n) begin
      write_part_in_reset = 1'b1;
    end
    if ((take_aw || take_w) && write_aw_done && write_w_done) begin
      write_accept_cycle = cycle;
      write_accept_in_reset = !rst_n;
      if (write_address == REG_RANK && rst_n) begin
        configured = 1'b1;
        configured_cycle = cycle;
      end
      if (reset_after_write) begin
        reset_after_write = 1'b0;
        core_reset_request = 1'b1;
      end
    end
    if (take_ar) begin
      read_ar_done = 1'b1;
      read_ar_in_reset = !rst_n;
      if (reset_after_read) begin
        reset_after_read = 1'b0;
        core_reset_request = 1'b1;
      end
    end
  endtask

  task automatic apply_write();
    logic [31:0] value;
    if (write_address == REG_RANK) begin
      value = {29'd0, model_rank};
      for (int i = 0; i < 4; i++) begin
        if (write_strobe[i]) begin
          value[8 * i +: 8] = write_data[8 * i +: 8];
        end
      end
      model_rank = value[2:0];
    end
    if (write_address == REG_EPSILON) begin
      value = {1'b0, model_epsilon};
      for (int i = 0; i < 4; i++) begin
        if (write_strobe[i]) begin
          value[8 * i +: 8] = write_data[8 * i +: 8];
        end
      end
      model_epsilon = value[30:0];
    end
  endtask

  task automatic watchdog();
    if (cycle > CYCLE_LIMIT) begin
      stop_bench("watchdog: run exceeded its cycle limit");
    end
    if (segment_active && cycle - progress_cycle > STALL_LIMIT) begin
      stop_bench($sformatf("no progress for %0d cycles in segment %0d: lnk_in %0d/%0d, fab_part %0d/%0d, fab_res %0d/%0d, fab_wb %0d, st_out %0d/%0d, lnk_out %0d, replies %0d/%0d, credits %0d",
                           STALL_LIMIT, segment, lnk_next, row_count * BEATS, part_next, row_count * BEATS, res_next,
                           item_count, wb_next, st_next, row_count, out_next, replies_sent, reply_count, credits));
    end
    if (write_busy && write_hold == HOLD_NONE && cycle - write_start_cycle > AXI_LIMIT) begin
      stop_bench($sformatf("AXI write to 0x%03h not answered", write_address));
    end
    if (read_busy && read_hold == HOLD_NONE && cycle - read_start_cycle > AXI_LIMIT) begin
      stop_bench($sformatf("AXI read of 0x%03h not answered", read_address));
    end
  endtask

  // clocks, with axi_clk rising on every second clk edge
  initial begin : clocks
    real value;
    if ($value$plusargs("period_ns=%f", value)) begin
      period_ns = value;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin : pins
    forever begin
      @(posedge clk);
      #(period_ns * 0.1);
      drive();
      #(period_ns * 0.85);
      sample();
    end
  end

  // register access
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, input int hold, output logic [1:0] response, output bit aborted);
    while (write_busy) begin
      @(posedge clk);
    end
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_aw_delay = order == 2 ? 2 : 0;
    write_w_delay = order == 1 ? 2 : 0;
    write_aw_done = 1'b0;
    write_w_done = 1'b0;
    write_part_in_reset = 1'b0;
    write_accept_in_reset = 1'b0;
    write_hold = hold;
    write_aborted = 1'b0;
    write_start_cycle = cycle;
    write_busy = 1'b1;
    while (write_busy) begin
      @(posedge clk);
      if (write_hold != HOLD_NONE) begin
        write_start_cycle = cycle;
      end
    end
    response = write_response;
    aborted = write_aborted;
  endtask

  task automatic axi_read(input logic [11:0] address, input int hold, output logic [31:0] data,
                          output logic [1:0] response, output bit aborted);
    while (read_busy) begin
      @(posedge clk);
    end
    read_address = address;
    read_ar_done = 1'b0;
    read_ar_in_reset = 1'b0;
    read_hold = hold;
    read_aborted = 1'b0;
    read_start_cycle = cycle;
    read_busy = 1'b1;
    while (read_busy) begin
      @(posedge clk);
      if (read_hold != HOLD_NONE) begin
        read_start_cycle = cycle;
      end
    end
    data = read_data;
    response = read_response;
    aborted = read_aborted;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hf, input int order = 0,
                                input logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit aborted;
    axi_write(address, data, strobe, order, HOLD_NONE, response, aborted);
    check(!aborted && response == expected,
          $sformatf("write of %08h to 0x%03h answered %0d, expected %0d", data, address, response, expected));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hffff_ffff, input logic [1:0] expected_response = OKAY);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    axi_read(address, HOLD_NONE, data, response, aborted);
    check(!aborted && response == expected_response,
          $sformatf("read of 0x%03h answered %0d, expected %0d", address, response, expected_response));
    check((data & mask) == (expected & mask),
          $sformatf("read of 0x%03h gave %08h, expected %08h under mask %08h", address, data, expected, mask));
  endtask

  task automatic background_write(input int slot, input logic [11:0] address, input logic [31:0] data,
                                  input int hold);
    logic [1:0] response;
    bit aborted;
    background_done[slot] = 1'b0;
    axi_write(address, data, 4'hf, 0, hold, response, aborted);
    background_response[slot] = response;
    background_aborted[slot] = aborted;
    background_done[slot] = 1'b1;
  endtask

  task automatic background_read(input int slot, input logic [11:0] address, input int hold);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    background_done[slot] = 1'b0;
    axi_read(address, hold, data, response, aborted);
    background_data[slot] = data;
    background_response[slot] = response;
    background_aborted[slot] = aborted;
    background_done[slot] = 1'b1;
  endtask

  task automatic wait_background(input int slot);
    while (!background_done[slot]) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  // segments
  task automatic begin_segment(input int index);
    logic [255:0] record;
    record = test_segments[index];
    segment = index;
    row_first = int'(record[15:0]);
    row_count = int'(record[31:16]);
    item_first = int'(record[47:32]);
    item_count = int'(record[63:48]);
    reply_first = int'(record[79:64]);
    reply_count = int'(record[95:80]);
    segment_rank = record[98:96];
    segment_stat_errors = int'(record[167:160]);
    segment_ingress_errors = int'(record[175:168]);
    lnk_next = 0;
    part_next = 0;
    res_next = 0;
    res_rows = 0;
    lnk_offer = 1'b0;
    part_offer = 1'b0;
    res_offer = 1'b0;
    reply_offer = -1;
    replies_sent = 0;
    wb_next = 0;
    st_next = 0;
    out_next = 0;
    st_head_seen = 1'b0;
    beats_accepted = 0;
    for (int reply = reply_first; reply < reply_first + reply_count; reply++) begin
      reply_due[reply] = -1;
      reply_sent[reply] = 1'b0;
    end
    progress_cycle = cycle;
    expect_active = 1'b1;
    segment_active = 1'b1;
    fire_anchor(AT_START, -1, cycle);
  endtask

  function automatic int row_count_of(input int index);
    return int'(test_segments[index][31:16]);
  endfunction

  function automatic bit segment_complete();
    return lnk_next == row_count * BEATS && part_next == row_count * BEATS && res_next == item_count
           && wb_next == row_count * BEATS && st_next == row_count && out_next == row_count * BEATS
           && replies_sent == reply_count;
  endfunction

  task automatic wait_segment();
    while (!segment_complete()) begin
      @(posedge clk);
      if (!segment_active) begin
        stop_bench($sformatf("segment %0d stopped by a reset before it completed", segment));
      end
    end
    segment_active = 1'b0;
  endtask

  task automatic run_segment(input int index);
    begin_segment(index);
    wait_segment();
  endtask

  task automatic start_up();
    while (!(rst_n && axi_aresetn)) begin
      @(posedge clk);
    end
    wait_cycles(4);
  endtask

  task automatic configure(input int index);
    write_register(REG_EPSILON, test_segments[index][159:128]);
    write_register(REG_RANK, {29'd0, test_segments[index][98:96]});
  endtask

  task automatic wait_replies();
    while (replies_pending()) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_core_reset_done();
    while (rst_n) begin
      @(posedge clk);
    end
    while (!rst_n) begin
      @(posedge clk);
    end
  endtask

  // register state once traffic has stopped
  task automatic quiet_check(input int stat_errors, input int ingress_errors);
    int saved_mode;
    saved_mode = credit_mode;
    credit_mode = CREDIT_OFF;
    wait_cycles(16);
    expect_register(REG_STATUS, status_word(0, configured, credits, stat_errors, ingress_errors));
    expect_register(REG_LAYER, layer_word());
    expect_register(REG_RANK, {29'd0, model_rank});
    expect_register(REG_EPSILON, {1'b0, model_epsilon});
    credit_mode = saved_mode;
  endtask

  // measurements
  function automatic int worst(input int kind, input int first, input int last, output int count);
    int value;
    int result;
    result = -1;
    count = 0;
    for (int row = first; row <= last; row++) begin
      value = kind == 0 ? stat_latency[row] : norm_latency[row];
      if (value >= 0) begin
        count++;
        if (value > result) begin
          result = value;
        end
      end
    end
    return result;
  endfunction

  function automatic int widest_interval(input int first, input int last);
    int result;
    result = -1;
    for (int row = first + 1; row <= last; row++) begin
      if (first_beat_cycle[row] - first_beat_cycle[row - 1] > result) begin
        result = first_beat_cycle[row] - first_beat_cycle[row - 1];
      end
    end
    return result;
  endfunction

  task automatic report_latencies(input int first, input int last, input bit figures, input bit need_norm = 1);
    int stat_worst;
    int norm_worst;
    int stat_rows;
    int norm_rows;
    stat_worst = worst(0, first, last, stat_rows);
    norm_worst = worst(1, first, last, norm_rows);
    $display("statistic latency measured on %0d rows, worst %0d", stat_rows, stat_worst);
    $display("normalization latency measured on %0d rows, worst %0d", norm_rows, norm_worst);
    check(stat_rows > 0, "no row qualified for the statistic latency");
    check(norm_rows > 0 || !need_norm, "no row qualified for the normalization latency");
    if (figures) begin
      $display("FIGURE stat_latency_cycles %0d", stat_worst);
      $display("FIGURE norm_latency_cycles %0d", norm_worst);
    end
  endtask

  task automatic check_intervals(input int first, input int last, input string what);
    int interval;
    for (int row = first + 1; row <= last; row++) begin
      interval = first_beat_cycle[row] - first_beat_cycle[row - 1];
      check(interval <= ROW_INTERVAL_LIMIT,
            $sformatf("%s: row 0x%04h starts %0d cycles after the row before", what, row_number(row), interval));
    end
  endtask

  task automatic arm_drain(input int first, input int last);
    int done_before;
    done_before = (first - row_first) * BEATS;
    check(out_next <= done_before + BEATS,
          $sformatf("drain of rows %0d to %0d: older rows still waiting", first, last));
    drain_last_row = last;
    drain_beats = (last + 1 - row_first) * BEATS - out_next;
    drain_start = -1;
    drain_cycles = -1;
    drain_armed = 1'b1;
  endtask

  task automatic check_drain(input string what);
    $display("%s: %0d buffered beats left in %0d cycles", what, drain_beats, drain_cycles);
    check(drain_cycles >= 0 && drain_cycles <= drain_beats + 16,
          $sformatf("%s: %0d buffered beats took %0d cycles with a credit every cycle", what, drain_beats,
                    drain_cycles));
  endtask

  // runs
  task automatic run_workload();
    int last;
    start_up();
    configure(0);
    run_segment(0);
    quiet_check(0, 0);
    last = row_first + row_count - 1;
    $display("FIGURE row_interval_cycles %0d", widest_interval(row_first + 1, last));
    check_intervals(row_first + 1, last, "steady state");
    report_latencies(row_first, last, 1);
  endtask

  task automatic run_back_to_back();
    int last;
    int count;
    start_up();
    configure(0);
    run_segment(0);
    quiet_check(0, 0);
    last = row_first + row_count - 1;
    for (int row = row_first; row <= last; row++) begin
      check(last_reply_cycle[row] - first_reply_cycle[row] == 6,
            $sformatf("peer statistics of row 0x%04h were not taken in seven consecutive cycles", row_number(row)));
    end
    report_latencies(row_first, last, 0);
    $display("FIGURE norm_latency_cycles %0d", worst(1, row_first, last, count));
    check(count * 2 >= row_count, "fewer than half of the rows qualified for the normalization latency");
  endtask

  task automatic run_plain(input int gap);
    start_up();
    configure(0);
    lnk_gap = gap;
    part_gap = gap;
    res_gap = gap;
    run_segment(0);
    quiet_check(segment_stat_errors, segment_ingress_errors);
    report_latencies(row_first, row_first + row_count - 1, 0);
  endtask

  task automatic run_burst();
    int first;
    int last;
    run_plain(0);
    first = last_reply_cycle[row_first + 2];
    last = first;
    for (int row = row_first + 2; row <= row_first + 5; row++) begin
      if (last_reply_cycle[row] < first) begin
        first = last_reply_cycle[row];
      end
      if (last_reply_cycle[row] > last) begin
        last = last_reply_cycle[row];
      end
    end
    check(last - first == 3, "the four held rows were not completed in consecutive cycles");

    // each possible last word of a row
    run_segment(1);
    quiet_check(0, 0);
  endtask

  task automatic run_reply_errors();
    int stat_errors;
    int ingress_errors;
    start_up();
    configure(0);
    lnk_gap = 20;
    part_gap = 20;
    res_gap = 20;
    run_segment(0);
    quiet_check(segment_stat_errors, segment_ingress_errors);
    report_latencies(row_first, row_first + row_count - 1, 0);
    stat_errors = segment_stat_errors;
    ingress_errors = segment_ingress_errors;

    // one peer holds back the oldest row, the six others send every word up to 31 rows ahead
    begin_segment(1);
    while (wb_next < SLOTS * BEATS || replies_pending()) begin
      @(posedge clk);
    end
    wait_cycles(64);
    check(wb_next == SLOTS * BEATS,
          $sformatf("row 0x%04h taken while the oldest row 0x%04h held its slot", row_number(row_first + SLOTS),
                    row_number(row_first)));
    check(stat_errors_sent == stat_errors, "lead phase: an error word was sent before its time");
    expect_register(REG_STATUS, status_word(SLOTS, 1, 0, stat_errors, ingress_errors), 32'hffff_00ff);

    // a word 32 rows ahead of the oldest row is dropped
    fire_anchor(AT_PHASE, 1, cycle);
    wait_replies();
    wait_cycles(16);
    check(stat_errors_sent == stat_errors + 1, "lead phase: the word 32 rows ahead was not sent alone");
    expect_register(REG_STATUS, status_word(SLOTS, 1, 0, stat_errors_sent, ingress_errors), 32'hffff_00ff);

    // the held word completes the oldest row, and the word for the row 32 later follows two
    // cycles after it; a copy of a word of the next row follows once that row has left
    fire_anchor(AT_PHASE, 2, cycle);
    wait_segment();
    $display("lead phase: oldest row 0x%04h completed at cycle %0d, row 0x%04h word followed at the window edge",
             row_number(row_first), last_reply_cycle[row_first], row_number(row_first + 32));
    check(stat_errors_sent == stat_errors + segment_stat_errors, "lead phase: error words sent differ from the case");
    quiet_check(stat_errors + segment_stat_errors, ingress_errors + segment_ingress_errors);
    report_latencies(row_first, row_first + row_count - 1, 0, 0);
  endtask

  task automatic run_credit_gaps();
    int gap_start;
    credit_mode = CREDIT_OFF;
    start_up();
    configure(0);
    wb_ready_percent = 50;
    st_ready_percent = 60;
    begin_segment(0);

    while (last_beat_cycle[row_first + 2] < 0) begin
      @(posedge clk);
    end
    st_ready_percent = 0;
    wait_cycles(300);
    st_ready_percent = 60;

    while (last_reply_cycle[row_first + 9] < 0) begin
      @(posedge clk);
    end
    wait_cycles(300);
    wb_ready_percent = 100;
    st_ready_percent = 100;
    arm_drain(row_first, row_first + 7);
    credit_mode = CREDIT_PLENTY;
    while (drain_armed) begin
      @(posedge clk);
    end
    check_drain("after the first credit gap");

    // keep few credits banked, so that the second gap stops the egress at once
    credit_limit = 4;
    while (egress_done_cycle[row_first + 16] < 0) begin
      @(posedge clk);
    end
    credit_mode = CREDIT_OFF;
    gap_start = cycle;
    while (last_reply_cycle[row_first + 19] < 0) begin
      @(posedge clk);
    end
    check(cycle - gap_start >= 320, "second credit gap too short to fill the buffer");
    arm_drain(row_first + 17, row_first + 18);
    credit_limit = 240;
    credit_mode = CREDIT_PLENTY;
    wait_segment();
    check_drain("after the second credit gap");
    quiet_check(0, 0);
    report_latencies(row_first, row_first + row_count - 1, 0, 0);

    // st_out held while sixteen rows are normalized and leave, so that every slot is free
    // and only the unsent word of the slot's previous row holds the seventeenth row
    wb_ready_percent = 100;
    st_ready_percent = 0;
    begin_segment(1);
    while (egress_done_cycle[row_first + SLOTS - 1] < 0) begin
      @(posedge clk);
    end
    wait_cycles(200);
    check(st_next == 0 && egress_done_cycle[row_first] >= 0,
          "held st_out: the first row did not leave while its statistic word waited");
    check(wb_next == SLOTS * BEATS,
          $sformatf("held st_out: %0d beats of rows 0x%04h on taken while the statistic word of row 0x%04h waited",
                    wb_next - SLOTS * BEATS, row_number(row_first + SLOTS), row_number(row_first)));
    expect_register(REG_STATUS, status_word(0, 1, 0, 0, 0), 32'hffff_00ff);
    st_ready_percent = 40;
    wait_segment();
    $display("held st_out: row 0x%04h written back %0d cycles after the statistic word of row 0x%04h",
             row_number(row_first + SLOTS), writeback_cycle[row_first + SLOTS] - stat_cycle[row_first],
             row_number(row_first));
    quiet_check(0, 0);
  endtask

  task automatic run_layer_change();
    int interval;
    int gamma;
    int widest;
    start_up();
    configure(0);
    begin_segment(0);
    for (int load = 0; load < 4; load++) begin
      while (loads_done <= load) begin
        @(posedge clk);
      end
      wait_cycles(20);
      expect_register(REG_LAYER, {15'd0, 1'(load + 1), 16'(load + 1)});
    end
    wait_segment();
    quiet_check(0, 0);

    widest = 0;
    for (int row = row_first + 2; row <= row_first + 10; row++) begin
      interval = first_beat_cycle[row] - first_beat_cycle[row - 1];
      gamma = gamma_before_row[row] - gamma_before_row[row - 1];
      if (interval > widest) begin
        widest = interval;
      end
      check(interval <= ROW_INTERVAL_LIMIT,
            $sformatf("row 0x%04h starts %0d cycles after the row before, with %0d gamma beats between",
                      row_number(row), interval, gamma));
    end
    $display("widest row interval across the first two layer changes: %0d", widest);
    check_intervals(row_first + 11, row_first + row_count - 1, "after the held gamma load");
    report_latencies(row_first, row_first + row_count - 1, 0);

    // a load taken with test_mode high moves the bank bit and LAYER but writes no gamma,
    // so the next two rows take the gamma loaded two layers before
    link_held = 1'b1;
    test_mode = 1'b1;
    begin_segment(1);
    while (loads_done < 5) begin
      @(posedge clk);
    end
    wait_cycles(40);
    check(lnk_next == 0 && part_next == 0, "row beats offered while test_mode was high");
    expect_register(REG_LAYER, layer_word());
    test_mode = 1'b0;
    wait_cycles(4);
    link_held = 1'b0;
    wait_segment();
    quiet_check(0, 0);

    // rows taken with test_mode high leave the row memory unwritten; their words come once
    // it is low, with exactly the credits they need so that none is banked afterwards.
    // Beat 0 is not compared, because a copy of it may be kept outside the memory.
    egress_first_free = 1'b1;
    credit_budget = row_count_of(2) * BEATS - credits;
    credit_mode = CREDIT_BUDGET;
    test_mode = 1'b1;
    begin_segment(2);
    while (beats_accepted < row_count * BEATS) begin
      @(posedge clk);
    end
    wait_cycles(32);
    test_mode = 1'b0;
    wait_cycles(4);
    fire_anchor(AT_PHASE, 1, cycle);
    wait_segment();
    egress_first_free = 1'b0;
    quiet_check(0, 0);

    // rows normalized with no credit, then sent with test_mode high: the egress memory
    // is not read, so a beat sent then must not come out as normalized
    credit_mode = CREDIT_OFF;
    begin_segment(3);
    while (replies_sent < reply_count) begin
      @(posedge clk);
    end
    wait_cycles(300);
    check(out_next == 0 && credits == 0, "test_mode egress: rows left before the credits came");
    test_mode = 1'b1;
    egress_blind = 1'b1;
    wait_cycles(8);
    credit_mode = CREDIT_PLENTY;
    while (out_next < row_count * BEATS) begin
      @(posedge clk);
    end
    wait_cycles(2);
    test_mode = 1'b0;
    egress_blind = 1'b0;
    wait_segment();
    $display("test_mode egress: %0d of %0d beats as normalized", blind_matches, blind_beats);
    check(blind_beats == row_count * BEATS && blind_matches <= 8,
          $sformatf("test_mode egress: %0d of %0d beats as normalized", blind_matches, blind_beats));
    quiet_check(0, 0);
    run_segment(4);
    quiet_check(0, 0);

    // The last two of these rows are normalized with test_mode high and go straight to the
    // output register. Any word the row memory returns then holds their sums, so a quarter
    // comes out as normalized only if its gamma was read from the store.
    begin_segment(5);
    for (int quarter = 0; quarter < SLICES; quarter++) begin
      gamma_blind_matches[quarter] = 0;
    end
    while (beats_accepted < row_count * BEATS) begin
      @(posedge clk);
    end
    wait_cycles(32);
    fire_anchor(AT_PHASE, 1, cycle);
    while (egress_done_cycle[row_first] < 0) begin
      @(posedge clk);
    end
    test_mode = 1'b1;
    gamma_blind = 1'b1;
    wait_cycles(8);
    fire_anchor(AT_PHASE, 2, cycle);
    while (out_next < row_count * BEATS) begin
      @(posedge clk);
    end
    wait_cycles(2);
    test_mode = 1'b0;
    gamma_blind = 1'b0;
    wait_segment();
    check(gamma_blind_beats == (row_count - 1) * BEATS,
          $sformatf("test_mode gamma: %0d beats left with test_mode high, expected %0d", gamma_blind_beats,
                    (row_count - 1) * BEATS));
    for (int quarter = 0; quarter < SLICES; quarter++) begin
      $display("test_mode gamma: slice %0d gave %0d of %0d quarters as normalized", quarter,
               gamma_blind_matches[quarter], gamma_blind_beats);
      check(gamma_blind_matches[quarter] <= 8,
            $sformatf("test_mode gamma: slice %0d gave %0d of %0d quarters as normalized", quarter,
                      gamma_blind_matches[quarter], gamma_blind_beats));
    end
    quiet_check(0, 0);
  endtask

  task automatic run_special_values();
    logic [31:0] value;
    int added;
    start_up();
    configure(0);
    lnk_gap = 10;
    part_gap = 10;
    res_gap = 10;
    run_segment(0);
    for (int index = 1; index < MAX_SEGMENTS && test_segments[index][31:16] != 0; index++) begin
      value = test_segments[index][159:128];
      case (index)
        1: begin
          write_register(REG_EPSILON, 32'h0);
          write_register(REG_EPSILON, value, 4'b1100);
          expect_register(REG_EPSILON, {1'b0, value[30:16], 16'h0});
          write_register(REG_EPSILON, value, 4'b0011);
        end
        3: write_register(REG_EPSILON, value, 4'hf, 1);
        4: write_register(REG_EPSILON, value, 4'hf, 2);
        default: write_register(REG_EPSILON, value);
      endcase
      expect_register(REG_EPSILON, {1'b0, value[30:0]});
      run_segment(index);
    end
    quiet_check(0, 0);

    // an infinite EPSILON gives a zero scale, so these rows check the accumulator at the
    // write-back and on st_out, and the egress holds only +0 and 0 x inf
    write_register(REG_EPSILON, FP32_INF);
    expect_register(REG_EPSILON, FP32_INF);
    append_rows(ROW_ROUND_CARRY, 4, FP32_INF, 1'b0, added);
    run_segment(added);
    quiet_check(0, 0);

    // a row whose egress shows the last unit of its scale, under a fresh gamma load of 1.0
    write_register(REG_EPSILON, 32'h0);
    append_rows(ROW_SCALE_EDGE, 1, 32'h0, 1'b1, added);
    run_segment(added);
    quiet_check(0, 0);
  endtask

  function automatic logic [63:0] appended_element(input int kind, input int beat, input int position);
    logic [15:0] peer;
    logic [15:0] part;
    logic [15:0] res;
    logic [15:0] written;
    peer = 16'h0000;
    part = 16'h0000;
    res = 16'h0000;
    written = 16'h0000;
    if (kind == ROW_ROUND_CARRY && beat < LANES) begin
      peer = 16'h3f80;
      part = 16'hb380;
      written = 16'h3f80;
    end else if (kind == ROW_ROUND_CARRY && beat < 2 * LANES) begin
      res = 16'h39b0;
      written = 16'h39b0;
    end else if (kind == ROW_ADD_OVERFLOW) begin
      peer = 16'h5f40;
      written = 16'h5f40;
    end else if (kind == ROW_SQUARE_OVERFLOW && beat == 56 && position == 4) begin
      part = 16'h6280;
      written = 16'h6280;
    end else if (kind == ROW_CARRY_CHAIN && beat < LANES) begin
      peer = 16'h3f80;
      part = 16'hb600;
      written = 16'h3f80;
    end else if (kind == ROW_CARRY_CHAIN && beat < 2 * LANES) begin
      res = 16'h3b00;
      written = 16'h3b00;
    end else if (kind == ROW_SCALE_EDGE && beat >= 8 && beat < 12) begin
      peer = 16'h3ec9;
      written = 16'h3ec9;
    end
    return {written, res, part, peer};
  endfunction

  function automatic logic [31:0] appended_statistic(input int kind);
    case (kind)
      ROW_ROUND_CARRY, ROW_CARRY_CHAIN: return {1'b0, 8'(127 + $clog2(16 * LANES)), 23'd0};
      ROW_SCALE_EDGE: return 32'h411d_d100;
      default: return FP32_INF;
    endcase
  endfunction

  function automatic logic [31:0] appended_peer(input int kind, input int source, input int rank);
    if (kind == ROW_SCALE_EDGE) begin
      return source == 0 ? 32'h460b_663c : 32'h0;
    end
    return 32'h4000_0000 | 32'(rank << 20);
  endfunction

  task automatic append_rows(input int first_kind, input int count, input logic [31:0] epsilon,
                             input bit load_gamma, output int index);
    int last_row;
    int row_end;
    int item_end;
    int item;
    int reply_end;
    int set_free;
    int load;
    int top_load;
    int kind;
    int beat;
    int set_index;
    int source;
    logic [15:0] number;
    logic [15:0] gamma;
    logic [63:0] element;
    logic [15:0] normalized;
    logic [255:0] record;

    index = 0;
    while (index < MAX_SEGMENTS && test_segments[index][31:16] != 0) begin
      index++;
    end
    if (index == 0 || index == MAX_SEGMENTS) begin
      stop_bench("no room for the appended rows");
    end
    record = test_segments[index - 1];
    row_end = int'(record[15:0]) + int'(record[31:16]);
    item_end = int'(record[47:32]) + int'(record[63:48]);
    reply_end = int'(record[79:64]) + int'(record[95:80]);
    last_row = row_end - 1;

    // free set rows, and the gamma load the rows take
    set_free = 0;
    for (int row_index = 0; row_index < row_end; row_index++) begin
      if (set_row(row_index) >= set_free) begin
        set_free = set_row(row_index) + 1;
      end
    end
    load = -1;
    top_load = -1;
    for (int stream_item = 0; stream_item < item_end; stream_item++) begin
      if (test_stream[stream_item][31] && test_stream[stream_item][5:0] == 6'd63) begin
        load = int'(test_stream[stream_item][30:6]);
      end
      if (test_stream[stream_item][31] && int'(test_stream[stream_item][30:6]) > top_load) begin
        top_load = int'(test_stream[stream_item][30:6]);
      end
    end
    if (load < 0 || (load_gamma && top_load + 1 >= MAX_LOADS) || set_free + count > MAX_SET_ROWS
        || row_end + count > MAX_ROWS || reply_end + count * (RANKS - 1) > MAX_REPLIES
        || item_end + (count + 1) * BEATS > MAX_ITEMS) begin
      stop_bench("no room for the appended rows");
    end

    // a load of gamma 1.0 ahead of the rows
    item = item_end;
    if (load_gamma) begin
      load = top_load + 1;
      for (int stream_item = item_end; stream_item < item_end + BEATS; stream_item++) begin
        beat = stream_item - item_end;
        set_gamma[load * BEATS + beat] = {16{16'h3f80}};
        test_stream[stream_item] = {1'b1, 25'(load), 6'(beat)};
      end
      item = item_end + BEATS;
    end

    // loop bounds follow the case, so the simulator does not unroll them
    for (int row = row_end; row < row_end + count; row++) begin
      kind = first_kind + row - row_end;
      set_index = set_free + row - row_end;
      number = row_number(last_row) + 16'(row - last_row);
      test_rows[row] = {32'd0, number, 16'(set_index)};
      set_statistic[set_index] = appended_statistic(kind);
      for (int word = row * BEATS; word < (row + 1) * BEATS; word++) begin
        beat = word - row * BEATS;
        test_headers[word] = {10'd0, 6'(beat), number};
        test_stream[item] = 32'(row << 6) | 32'(beat);
        item++;
        for (int position = 0; position < 16; position++) begin
          element = appended_element(kind, beat, position);
          set_input[(set_index * BEATS + beat) * 3][16 * position +: 16] = element[15:0];
          set_input[(set_index * BEATS + beat) * 3 + 1][16 * position +: 16] = element[31:16];
          set_input[(set_index * BEATS + beat) * 3 + 2][16 * position +: 16] = element[47:32];
          set_writeback[set_index * BEATS + beat][16 * position +: 16] = element[63:48];
          gamma = set_gamma[load * BEATS + beat][16 * position +: 16];
          if (kind == ROW_SCALE_EDGE) begin
            normalized = element[63:48] != 16'h0000 ? 16'h3ec0 : 16'h0000;
          end else begin
            normalized = gamma[14:7] == 8'hff ? BF16_QNAN : 16'h0000;
          end
          set_egress[set_index * BEATS + beat][16 * position +: 16] = normalized;
        end
      end

      // peer words, due from the row's first beat
      source = 0;
      for (int rank = 0; rank < RANKS; rank++) begin
        if (3'(rank) != record[98:96]) begin
          test_replies[reply_end + (row - row_end) * (RANKS - 1) + source] =
            {24'(40 + 3 * source), 16'(row), 1'b0, 1'b0, 1'b0, 1'b1, 4'(AT_FIRST_BEAT), 16'(row),
             13'd0, 3'(rank), number, appended_peer(kind, source, rank)};
          source++;
        end
      end
    end

    test_segments[index] = {80'd0, 8'd0, 8'd0, epsilon, 29'd0, record[98:96],
                            16'(count * (RANKS - 1)), 16'(reply_end), 16'(item - item_end), 16'(item_end),
                            16'(count), 16'(row_end)};
  endtask

  task automatic run_core_reset();
    int rank;
    start_up();
    configure(0);
    begin_segment(0);
    while (beats_accepted < 3 * BEATS + 20) begin
      @(posedge clk);
    end

    // reset the group in mid-row, with credits pulsed at the first reset edge, in the
    // last reset cycles and in the first cycle after it, and a RANK write offered in that cycle
    rank = int'(test_segments[1][98:96]);
    credit_mode = CREDIT_OFF;
    credit_at_reset_edge = 1'b1;
    credit_reset_tail = 2;
    credit_at_release = 1'b1;
    fork
      background_write(0, REG_RANK, rank, HOLD_CORE_RELEASE);
    join_none
    core_reset_length = 20;
    core_reset_request = 1'b1;
    wait_core_reset_done();
    wait_background(0);
    check(!background_aborted[0] && background_response[0] == OKAY,
          "RANK write offered in the first cycle after the core reset failed");
    wait_cycles(8);
    expect_register(REG_STATUS, status_word(0, 1, 1, 0, 0));
    expect_register(REG_LAYER, 32'h0);
    expect_register(REG_EPSILON, 32'h0);
    expect_register(REG_RANK, rank);

    // exactly the credits the rows need, the first one having come at the reset
    write_register(REG_EPSILON, test_segments[1][159:128]);
    credit_budget = int'(test_segments[1][31:16]) * BEATS - 1;
    credit_percent = 70;
    credit_mode = CREDIT_BUDGET;
    run_segment(1);
    quiet_check(0, 0);
    report_latencies(row_first, row_first + row_count - 1, 0);
  endtask

  task automatic run_axi_reset();
    int reset_lnk;
    logic [31:0] epsilon;
    start_up();
    configure(0);
    begin_segment(0);
    while (first_beat_cycle[row_first + 4] < 0) begin
      @(posedge clk);
    end
    wait_cycles(10);
    expect_register(REG_STATUS, status_word(0, 1, 0, 1, 1), 32'hffff_0020);

    // reset the register port with a read in flight
    fork
      background_read(0, REG_STATUS, HOLD_NONE);
    join_none
    wait_cycles(2);

    // a RANK write offered as the reset is applied is lost with the handshake state
    fork
      background_write(3, REG_RANK, {29'd0, ~model_rank}, HOLD_NONE);
    join_none
    axi_reset_length = 20;
    axi_reset_request = 1'b1;
    while (axi_aresetn) begin
      @(posedge clk);
    end
    reset_lnk = lnk_next;
    epsilon = {1'b0, model_epsilon};
    wait_background(0);
    wait_background(3);
    check(background_aborted[3], "RANK write offered as the AXI reset began was answered");
    fork
      background_write(1, REG_EPSILON, epsilon, HOLD_AXI_RELEASE);
      background_read(2, REG_RANK, HOLD_AXI_RELEASE);
    join_none
    while (!axi_aresetn) begin
      @(posedge clk);
    end
    wait_background(1);
    wait_background(2);
    check(!background_aborted[1] && background_response[1] == OKAY,
          "write offered in the first cycle after the AXI reset failed");
    check(!background_aborted[2] && background_response[2] == OKAY && background_data[2] == {29'd0, model_rank},
          $sformatf("RANK read in the first cycle after the AXI reset gave %08h, response %0d",
                    background_data[2], background_response[2]));
    expect_register(REG_EPSILON, epsilon);
    expect_register(REG_LAYER, layer_word());
    expect_register(REG_STATUS, status_word(0, 1, 0, 0, 0), 32'hffff_0020);
    check(reset_lnk > 0 && reset_lnk < row_count * BEATS, "AXI reset was not in mid-traffic");

    // register port rules while traffic goes on
    write_register(REG_RANK, {29'h1fff_ffff, model_rank});
    expect_register(REG_RANK, {29'd0, model_rank});
    write_register(REG_LAYER, 32'hffff_ffff, 4'hf, 0, SLVERR);
    write_register(REG_STATUS, 32'hffff_ffff, 4'hf, 1, SLVERR);
    write_register(12'h010, 32'h1, 4'hf, 2, SLVERR);
    write_register(12'hffc, 32'h1, 4'hf, 0, SLVERR);
    expect_register(12'h800, 32'h0, 32'hffff_ffff, SLVERR);
    expect_register(12'h014, 32'h0, 32'hffff_ffff, SLVERR);
    expect_register(REG_LAYER, layer_word());
    expect_register(REG_STATUS, status_word(0, 1, 0, 0, 0), 32'hffff_0020);

    // a slow master holds B and R, and a RANK write without its low byte keeps RANK
    bready_percent = 30;
    rready_percent = 30;
    write_register(REG_RANK, {29'h1fff_ffff, ~model_rank}, 4'b1110);
    expect_register(REG_RANK, {29'd0, model_rank});
    write_register(REG_EPSILON, {1'b0, model_epsilon}, 4'b0001, 1);
    write_register(REG_LAYER, 32'h0, 4'hf, 2, SLVERR);
    expect_register(REG_EPSILON, {1'b0, model_epsilon});
    expect_register(12'h010, 32'h0, 32'hffff_ffff, SLVERR);
    expect_register(REG_STATUS, status_word(0, 1, 0, 0, 0), 32'hffff_0020);
    bready_percent = 100;
    rready_percent = 100;
    wait_segment();
    quiet_check(0, 0);
    check_intervals(row_first + 1, row_first + row_count - 1, "across the AXI reset");
    report_latencies(row_first, row_first + row_count - 1, 0);
  endtask

  // peer words offered after RANK is written and before the first row beat
  task automatic early_words(input int index);
    rows_held = 1'b1;
    begin_segment(index);
    wait_replies();
    wait_cycles(32);
    check(replies_sent == count_anchored(AT_START) && lnk_next == 0 && part_next == 0 && res_next == 0,
          $sformatf("segment %0d: %0d early peer words taken, %0d expected, before any row beat", index,
                    replies_sent, count_anchored(AT_START)));
    expect_register(REG_STATUS, status_word(0, 1, 0, 0, 0), 32'hffff_00ff);
    rows_held = 1'b0;
  endtask

  task automatic run_early_peer();
    start_up();
    configure(0);
    early_words(0);
    wait_segment();
    quiet_check(0, 0);

    core_reset_request = 1'b1;
    wait_core_reset_done();
    begin_segment(1);
    write_register(REG_EPSILON, test_segments[1][159:128]);
    wait_cycles(200);
    check(replies_sent == 0 && lnk_next == 0 && part_next == 0 && res_next == 0,
          "traffic taken before RANK was written");
    write_register(REG_RANK, {29'd0, test_segments[1][98:96]});
    wait_segment();
    quiet_check(segment_stat_errors, 0);

    // early words again after a core reset that follows traffic
    core_reset_request = 1'b1;
    wait_core_reset_done();
    wait_cycles(4);
    configure(2);
    early_words(2);
    wait_segment();
    quiet_check(0, 0);
  endtask

  task automatic run_rank_write_in_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    start_up();
    configure(0);
    run_segment(0);

    // a write offered while the core is in reset completes after it
    core_reset_length = 24;
    core_reset_request = 1'b1;
    while (rst_n) begin
      @(posedge clk);
    end
    wait_cycles(4);
    fork
      background_write(0, REG_RANK, {29'd0, test_segments[1][98:96]}, HOLD_NONE);
    join_none
    while (!rst_n) begin
      @(posedge clk);
    end
    wait_background(0);
    check(!background_aborted[0] && background_response[0] == OKAY, "RANK write issued in reset failed");
    check(write_accept_cycle > core_release_cycle, "RANK write accepted while rst_n was low");
    expect_register(REG_RANK, {29'd0, test_segments[1][98:96]});
    expect_register(REG_STATUS, status_word(0, 1, 0, 0, 0), 32'hffff_00ff);
    write_register(REG_EPSILON, test_segments[1][159:128]);
    run_segment(1);
    quiet_check(0, 0);

    // a write accepted just before the reset is answered, and leaves no rank behind
    reset_after_write = 1'b1;
    axi_write(REG_RANK, 32'h3, 4'hf, 0, HOLD_NONE, response, aborted);
    check(!aborted && (response == OKAY || response == SLVERR),
          $sformatf("RANK write caught by the reset answered %0d", response));
    if (response == SLVERR) begin
      $display("RANK write caught by the core reset answered SLVERR");
    end else begin
      $display("RANK write caught by the core reset answered OKAY");
    end
    while (!rst_n) begin
      @(posedge clk);
    end
    wait_cycles(8);
    expect_register(REG_RANK, 32'h0);
    expect_register(REG_STATUS, status_word(0, 0, 0, 0, 0), 32'hffff_00ff);
    begin_segment(2);
    write_register(REG_EPSILON, test_segments[2][159:128]);
    wait_cycles(100);
    write_register(REG_RANK, {29'd0, test_segments[2][98:96]});
    wait_segment();
    quiet_check(0, 0);

    // a read accepted just before the reset is answered
    reset_after_read = 1'b1;
    axi_read(REG_RANK, HOLD_NONE, data, response, aborted);
    check(!aborted && ((response == OKAY && data == {29'd0, test_segments[2][98:96]})
                       || (response == SLVERR && data == 32'h0)),
          $sformatf("RANK read caught by the reset gave %08h, response %0d", data, response));
    while (!rst_n) begin
      @(posedge clk);
    end
    wait_cycles(4);
    configure(3);
    run_segment(3);
    quiet_check(0, 0);

    // a write offered as the reset begins meets the first axi_clk edge that samples
    // rst_n low, and is answered SLVERR if it is taken there
    @(posedge axi_clk);
    fork
      background_write(1, REG_EPSILON, test_segments[3][159:128] ^ 32'h0000_0100, HOLD_NONE);
    join_none
    core_reset_request = 1'b1;
    wait_core_reset_done();
    wait_background(1);
    check(!background_aborted[1], "EPSILON write offered as the core reset began was not answered");
    if (write_accept_in_reset) begin
      $display("EPSILON write offered as the core reset began was taken in reset and answered %0d",
               background_response[1]);
    end else begin
      check(write_part_in_reset || background_response[1] == OKAY,
            $sformatf("EPSILON write taken after the core reset answered %0d", background_response[1]));
      $display("EPSILON write offered as the core reset began was taken after it and answered %0d",
               background_response[1]);
    end
    wait_cycles(8);
    quiet_check(0, 0);
  endtask

  // start
  initial begin : run
    string name;
    clear_rows();
    if ($value$plusargs("test=%s", name)) begin
      test_name = name;
    end
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = (random_state ^ 32'(test_name[i])) * 32'h0100_0193;
    end
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    case (test_name)
      "r2_reply_order": set_name = "ties";
      "r10_layer_change": set_name = "layers";
      "fp_special_values": set_name = "special";
      default: set_name = "mixed";
    endcase
    load_case();
    $display("test %s, set %s, clk period %0.3f ns", test_name, set_name, period_ns);

    case (test_name)
      "workload": run_workload();
      "r1_back_to_back_replies": run_back_to_back();
      "r2_reply_order": run_plain(0);
      "reply_errors": run_reply_errors();
      "r11_credit_gaps": run_credit_gaps();
      "r10_layer_change": run_layer_change();
      "fp_special_values": run_special_values();
      "r8_core_reset": run_core_reset();
      "r7_axi_reset": run_axi_reset();
      "early_peer": run_early_peer();
      "rank_write_in_reset": run_rank_write_in_reset();
      "burst_completed_rows": run_burst();
      default: stop_bench({"unknown test ", test_name});
    endcase

    $display("ingress streams led the joined row beats by at most %0d beats", ingress_lead);
    $display("FIGURE cycles %0d", cycle);
    if (mismatches > 0) begin
      $display("first mismatch: %s", first_mismatch);
    end
    $display("%0d mismatches, %0d failed checks", mismatches, failures);
    if (mismatches == 0 && failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
