module arn_top_spine
  import arn_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             join_valid,
  input  logic [3:0]                       join_slot,
  input  logic                             join_last,
  input  logic [255:0]                     join_peer,
  input  logic [255:0]                     join_part,
  input  logic [255:0]                     join_res,
  input  logic                             join_gamma_valid,
  input  logic                             join_gamma_bank,
  input  logic [BEAT_BITS-1:0]             join_gamma_addr,
  input  logic                             cmd_valid,
  input  logic [3:0]                       cmd_slot,
  input  logic [31:0]                      cmd_scale,
  input  logic                             cmd_gbank,

  output logic                             slices_ready,
  output logic                             wb_valid,
  output logic [255:0]                     wb_data,
  output logic                             sq_valid,
  output logic [3:0]                       sq_slot,
  output logic [SLICES*32-1:0]             sq_sum,
  output logic                             nm_valid,
  output logic [255:0]                     nm_data,

  output logic [SLICES-1:0]                slice_rst_n,
  output logic [SLICES-1:0]                slice_in_valid,
  output logic [SLICES-1:0][3:0]           slice_in_slot,
  output logic [SLICES-1:0]                slice_in_last,
  output logic [SLICES-1:0][63:0]          slice_in_peer,
  output logic [SLICES-1:0][63:0]          slice_in_part,
  output logic [SLICES-1:0][63:0]          slice_in_res,
  output logic [SLICES-1:0]                slice_gw_valid,
  output logic [SLICES-1:0]                slice_gw_bank,
  output logic [SLICES-1:0][BEAT_BITS-1:0] slice_gw_addr,
  output logic [SLICES-1:0]                slice_sc_valid,
  output logic [SLICES-1:0][3:0]           slice_sc_slot,
  output logic [SLICES-1:0][31:0]          slice_sc_scale,
  output logic [SLICES-1:0]                slice_sc_gbank,

  input  logic [SLICES-1:0]                slice_in_ready,
  input  logic [SLICES-1:0]                slice_wb_valid,
  input  logic [SLICES-1:0][63:0]          slice_wb_data,
  input  logic [SLICES-1:0]                slice_sq_valid,
  input  logic [SLICES-1:0][3:0]           slice_sq_slot,
  input  logic [SLICES-1:0][31:0]          slice_sq_sum,
  input  logic [SLICES-1:0]                slice_nm_valid,
  input  logic [SLICES-1:0][63:0]          slice_nm_data
);

  logic [SLICES-1:0] ready_q;
  logic [SLICES-1:0] wb_valid_q;
  logic [SLICES-1:0] sq_valid_q;
  logic [SLICES-1:0] nm_valid_q;

  // Towards the slices, one register set beside each slice. Each slice has a process of its own,
  // because synthesis merges the equal bits of one register into a single flop that drives every slice.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    always_ff @(posedge clk) begin
      slice_rst_n[s] <= rst_n;
      slice_in_slot[s] <= join_slot;
      slice_in_last[s] <= join_last;
      slice_in_peer[s] <= join_peer[64*s +: 64];
      slice_in_part[s] <= join_part[64*s +: 64];
      slice_in_res[s] <= join_res[64*s +: 64];
      slice_gw_bank[s] <= join_gamma_bank;
      slice_gw_addr[s] <= join_gamma_addr;
      slice_sc_slot[s] <= cmd_slot;
      slice_sc_scale[s] <= cmd_scale;
      slice_sc_gbank[s] <= cmd_gbank;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_in_valid[s] <= 1'b0;
        slice_gw_valid[s] <= 1'b0;
        slice_sc_valid[s] <= 1'b0;
      end else begin
        slice_in_valid[s] <= join_valid;
        slice_gw_valid[s] <= join_gamma_valid;
        slice_sc_valid[s] <= cmd_valid;
      end
    end
  end

  // from the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      wb_valid_q <= '0;
      sq_valid_q <= '0;
      nm_valid_q <= '0;
    end else begin
      ready_q <= slice_in_ready;
      wb_valid_q <= slice_wb_valid;
      sq_valid_q <= slice_sq_valid;
      nm_valid_q <= slice_nm_valid;
    end
  end

  always_ff @(posedge clk) begin
    sq_slot <= slice_sq_slot[0];
    for (int s = 0; s < SLICES; s++) begin
      wb_data[64*s +: 64] <= slice_wb_data[s];
      sq_sum[32*s +: 32] <= slice_sq_sum[s];
      nm_data[64*s +: 64] <= slice_nm_data[s];
    end
  end

  // the slices run in lockstep, so their outputs of one cycle belong together
  assign slices_ready = &ready_q;
  assign wb_valid = &wb_valid_q;
  assign sq_valid = &sq_valid_q;
  assign nm_valid = &nm_valid_q;

endmodule
