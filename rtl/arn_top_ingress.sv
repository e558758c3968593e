module arn_top_ingress
  import arn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic                 scan_en,
  input  logic                 enable,

  input  logic                 lnk_in_valid,
  output logic                 lnk_in_ready,
  input  logic [255:0]         lnk_in_data,
  input  logic [31:0]          lnk_in_header,
  input  logic                 fab_part_valid,
  output logic                 fab_part_ready,
  input  logic [255:0]         fab_part_data,
  input  logic                 fab_res_valid,
  output logic                 fab_res_ready,
  input  logic [255:0]         fab_res_data,
  input  logic                 fab_res_gamma,

  input  logic                 wb_space,
  input  logic [SLOTS-1:0]     slot_unsent,
  input  logic                 row_done,

  output logic                 join_valid,
  output logic [3:0]           join_slot,
  output logic                 join_last,
  output logic [255:0]         join_peer,
  output logic [255:0]         join_part,
  output logic [255:0]         join_res,
  output logic                 join_gamma_valid,
  output logic                 join_gamma_bank,
  output logic [BEAT_BITS-1:0] join_gamma_addr,

  output logic                 row_take,
  output logic                 started,
  output logic [ROW_BITS-1:0]  first_row,
  output logic [SLOTS-1:0]     slot_bank,
  output logic [4:0]           slots_used,
  output logic [15:0]          layer,
  output logic                 layer_bank,
  output logic                 ingress_error
);

  localparam int HEADER_BITS = ROW_BITS + BEAT_BITS;
  localparam int COOL_BITS = $clog2(BEAT_INTERVAL) + 1;
  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(BEATS_PER_ROW - 1);

  logic                  link_valid;
  logic [255:0]          link_data;
  logic [ROW_BITS-1:0]   link_row;
  logic [BEAT_BITS-1:0]  link_beat;
  logic                  part_valid;
  logic [255:0]          part_data;
  logic                  res_valid;
  logic [255:0]          res_data;
  logic                  res_gamma;
  logic                  res_take;
  logic                  gamma_take;

  logic [ROW_BITS-1:0]   row_count;
  logic [BEAT_BITS-1:0]  beat_count;
  logic [ROW_BITS-1:0]   row_number;
  logic [3:0]            slot;
  logic                  first_beat;
  logic                  last_beat;
  logic [SLOTS-1:0]      in_use;
  logic                  slot_busy;
  logic [COOL_BITS-1:0]  cooldown;
  logic [3:0]            release_slot;
  logic [BEAT_BITS-1:0]  gamma_count;
  logic                  bank;
  logic                  load_done;
  logic                  gamma_hold;
  logic [SLOTS-1:0]      in_use_next;
  logic [SLOTS-1:0]      slot_bank_next;
  logic                  bank_next;
  logic                  header_mismatch;
  logic                  row_wait;

  // input registers
  // row beats come at most every BEAT_INTERVAL cycles, so the row-only streams need a skid
  // entry only at one beat a cycle
  arn_skid #(.WIDTH(256 + HEADER_BITS), .SKID(BEAT_INTERVAL == 1)) u_link_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .port_rst_n(port_rst_n),
    .scan_en  (scan_en),
    .enable   (enable),
    .hold     (row_wait),
    .in_valid (lnk_in_valid),
    .in_ready (lnk_in_ready),
    .in_data  ({lnk_in_header[HEADER_BITS-1:0], lnk_in_data}),
    .in_held  (1'b1),
    .out_valid(link_valid),
    .out_ready(row_take),
    .out_data ({link_beat, link_row, link_data})
  );

  arn_skid #(.WIDTH(256), .SKID(BEAT_INTERVAL == 1)) u_part_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .port_rst_n(port_rst_n),
    .scan_en  (scan_en),
    .enable   (enable),
    .hold     (row_wait),
    .in_valid (fab_part_valid),
    .in_ready (fab_part_ready),
    .in_data  (fab_part_data),
    .in_held  (1'b1),
    .out_valid(part_valid),
    .out_ready(row_take),
    .out_data (part_data)
  );

  // gamma beats fill the idle cycles of the residual stream, which therefore keeps its skid entry
  arn_skid #(.WIDTH(257), .SKID(1'b1)) u_res_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .port_rst_n(port_rst_n),
    .scan_en  (scan_en),
    .enable   (enable),
    .hold     (row_wait),
    .in_valid (fab_res_valid),
    .in_ready (fab_res_ready),
    .in_data  ({fab_res_gamma, fab_res_data}),
    .in_held  (~fab_res_gamma),
    .out_valid(res_valid),
    .out_ready(res_take),
    .out_data ({res_gamma, res_data})
  );

  // row position
  assign row_number = started ? row_count : link_row;
  assign slot = row_number[3:0];
  assign first_beat = (beat_count == '0);
  assign last_beat = (beat_count == LAST_BEAT);

  // a slot also stays busy while its statistic waits to be sent, so that the queue of sixteen
  // statistics cannot overflow when st_out is held off longer than the row takes
  assign slot_busy = in_use[slot] | slot_unsent[slot];


  // join
  assign row_take = link_valid & part_valid & res_valid & ~res_gamma & enable
                  & (cooldown == '0) & wb_space & ~(first_beat & slot_busy);
  assign gamma_take = res_valid & res_gamma & enable & ~gamma_hold;
  assign res_take = row_take | gamma_take;

  // join and split register
  always_ff @(posedge clk) begin
    join_peer <= link_data;
    join_part <= part_data;
    join_res <= res_data;
    join_slot <= slot;
    join_last <= last_beat;
    join_gamma_bank <= ~bank;
    join_gamma_addr <= gamma_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_valid <= 1'b0;
      join_gamma_valid <= 1'b0;
    end else begin
      join_valid <= row_take;
      join_gamma_valid <= gamma_take;
    end
  end

  // beat interval, and whether a row beat at the head must wait in the next cycle
  assign row_wait = (row_take & (BEAT_INTERVAL > 1)) | (cooldown > COOL_BITS'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cooldown <= '0;
    end else if (row_take) begin
      cooldown <= COOL_BITS'(BEAT_INTERVAL - 1);
    end else if (cooldown != '0) begin
      cooldown <= cooldown - 1'b1;
    end
  end

  // row and beat count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      first_row <= '0;
      row_count <= '0;
      beat_count <= '0;
    end else if (row_take) begin
      started <= 1'b1;
      if (!started) begin
        first_row <= link_row;
      end
      row_count <= last_beat ? row_number + 1'b1 : row_number;
      beat_count <= last_beat ? '0 : beat_count + 1'b1;
    end
  end

  // header check
  assign header_mismatch = (started & (link_row != row_count)) | (link_beat != beat_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_error <= 1'b0;
    end else begin
      ingress_error <= row_take & header_mismatch;
    end
  end

  // slot table
  always_comb begin
    in_use_next = in_use;
    slot_bank_next = slot_bank;
    for (int s = 0; s < SLOTS; s++) begin
      if (row_take && first_beat && slot == 4'(s)) begin
        in_use_next[s] = 1'b1;
        slot_bank_next[s] = bank;
      end else if (row_done && release_slot == 4'(s)) begin
        in_use_next[s] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use <= '0;
      slot_bank <= '0;
      release_slot <= '0;
      slots_used <= '0;
    end else begin
      in_use <= in_use_next;
      slot_bank <= slot_bank_next;
      if (row_take && !started) begin
        release_slot <= link_row[3:0];
      end else if (row_done) begin
        release_slot <= release_slot + 1'b1;
      end
      if ((row_take && first_beat) && !row_done) begin
        slots_used <= slots_used + 1'b1;
      end else if (!(row_take && first_beat) && row_done) begin
        slots_used <= slots_used - 1'b1;
      end
    end
  end

  // gamma load and bank
  assign bank_next = bank ^ (gamma_take & (gamma_count == LAST_BEAT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gamma_count <= '0;
      bank <= 1'b0;
    end else begin
      bank <= bank_next;
      if (gamma_take) begin
        gamma_count <= gamma_count + 1'b1;
      end
    end
  end

  // Gamma may not overwrite the bank of a row still awaiting normalization. The hold is registered
  // from the next state of the slot table and the bank bit, so that it is the same every cycle as
  // the comparison of the registers; combinational, it set the worst path (bank to the residual
  // skid's gate enable, across the spine).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gamma_hold <= 1'b0;
    end else begin
      gamma_hold <= |(in_use_next & (slot_bank_next ^ {SLOTS{bank_next}}));
    end
  end

  always_ff @(posedge clk) begin
    load_done <= gamma_take & (gamma_count == LAST_BEAT);
  end

  // LAYER is placed with the register slave, far from the join, so it counts the registered
  // load event and changes one cycle after the bank bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer <= '0;
      layer_bank <= 1'b0;
    end else if (load_done) begin
      layer <= layer + 1'b1;
      layer_bank <= ~layer_bank;
    end
  end

endmodule
