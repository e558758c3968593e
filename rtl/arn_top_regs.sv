module arn_top_regs
  import arn_pkg::*;
(
  input  logic                 axi_clk,
  input  logic                 axi_rst_n,
  input  logic                 axi_port_rst_n,
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 core_port_rst_n,

  input  logic                 axi_awvalid,
  output logic                 axi_awready,
  input  logic [11:0]          axi_awaddr,
  input  logic                 axi_wvalid,
  output logic                 axi_wready,
  input  logic [31:0]          axi_wdata,
  input  logic [3:0]           axi_wstrb,
  output logic                 axi_bvalid,
  input  logic                 axi_bready,
  output logic [1:0]           axi_bresp,
  input  logic                 axi_arvalid,
  output logic                 axi_arready,
  input  logic [11:0]          axi_araddr,
  output logic                 axi_rvalid,
  input  logic                 axi_rready,
  output logic [31:0]          axi_rdata,
  output logic [1:0]           axi_rresp,

  input  logic [4:0]           slots,
  input  logic [7:0]           credits,
  input  logic [15:0]          layer,
  input  logic                 bank,
  input  logic                 ingress_error,
  input  logic                 stat_error,

  output logic [RANK_BITS-1:0] rank,
  output logic [30:0]          epsilon,
  output logic                 configured
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        core_live;
  logic        write_fire;
  logic        read_fire;
  logic        write_address_held;
  logic [11:2] write_address;
  logic        write_data_held;
  logic [30:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_address_next;
  logic        write_data_next;
  logic        write_exec;
  logic        write_tainted;
  logic        write_apply;
  logic        write_rank;
  logic        write_epsilon;
  logic        read_address_held;
  logic [11:2] read_address;
  logic        read_address_next;
  logic        read_exec;
  logic        read_tainted;
  logic        read_apply;
  logic [31:0] read_value;
  logic        read_mapped;

  logic        axi_run;
  logic        count_rst_n;
  logic [7:0]  stat_errors;
  logic [7:0]  ingress_errors;

  // The handshake state takes both reset ports as sampled at this edge, so that nothing is
  // taken or answered after the first edge of a reset. A transaction with a handshake at an
  // edge with rst_n low, or executed while the core domain is in reset, gets SLVERR.
  assign core_live = core_port_rst_n & core_rst_n;
  assign write_fire = (axi_awvalid & axi_awready) | (axi_wvalid & axi_wready);
  assign read_fire = axi_arvalid & axi_arready;

  // write channel, the two low address bits ignored
  assign write_exec = write_address_held & write_data_held & ~axi_bvalid;
  assign write_address_next = (write_address_held & ~write_exec) | (axi_awvalid & axi_awready);
  assign write_data_next = (write_data_held & ~write_exec) | (axi_wvalid & axi_wready);
  assign write_apply = write_exec & axi_port_rst_n & core_live & ~write_tainted;
  assign write_rank = write_apply & (write_address[11:2] == REG_RANK[11:2]);
  assign write_epsilon = write_apply & (write_address[11:2] == REG_EPSILON[11:2]);

  always_ff @(posedge axi_clk) begin
    if (!axi_port_rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      write_tainted <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else begin
      write_address_held <= write_address_next;
      write_data_held <= write_data_next;
      write_tainted <= (write_tainted & ~write_exec) | (write_fire & ~core_port_rst_n);
      axi_awready <= core_live & ~write_address_next;
      axi_wready <= core_live & ~write_data_next;
      if (write_exec) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= (write_rank | write_epsilon) ? RESP_OKAY : RESP_SLVERR;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_awvalid && axi_awready) begin
      write_address <= axi_awaddr[11:2];
    end
    if (axi_wvalid && axi_wready) begin
      write_data <= axi_wdata[30:0];
      write_strobe <= axi_wstrb;
    end
  end

  // configuration, cleared by the core reset only
  always_ff @(posedge axi_clk) begin
    if (!core_port_rst_n) begin
      rank <= '0;
      epsilon <= '0;
      configured <= 1'b0;
    end else begin
      if (write_rank) begin
        configured <= 1'b1;
        if (write_strobe[0]) begin
          rank <= write_data[RANK_BITS-1:0];
        end
      end
      if (write_epsilon && write_strobe[0]) begin
        epsilon[7:0] <= write_data[7:0];
      end
      if (write_epsilon && write_strobe[1]) begin
        epsilon[15:8] <= write_data[15:8];
      end
      if (write_epsilon && write_strobe[2]) begin
        epsilon[23:16] <= write_data[23:16];
      end
      if (write_epsilon && write_strobe[3]) begin
        epsilon[30:24] <= write_data[30:24];
      end
    end
  end

  // read channel
  assign read_exec = read_address_held & ~axi_rvalid;
  assign read_address_next = (read_address_held & ~read_exec) | (axi_arvalid & axi_arready);
  assign read_mapped = (read_address[11:4] == '0);
  assign read_apply = read_mapped & core_live & ~read_tainted;

  always_comb begin
    case (read_address[3:2])
      REG_RANK[3:2]:    read_value = {29'b0, rank};
      REG_EPSILON[3:2]: read_value = {1'b0, epsilon};
      REG_LAYER[3:2]:   read_value = {15'b0, bank, layer};
      REG_STATUS[3:2]:  read_value = {ingress_errors, stat_errors, credits, 2'b0, configured, slots};
      default:          read_value = '0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_port_rst_n) begin
      read_address_held <= 1'b0;
      read_tainted <= 1'b0;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= RESP_OKAY;
      axi_rdata <= '0;
    end else begin
      read_address_held <= read_address_next;
      read_tainted <= (read_tainted & ~read_exec) | (read_fire & ~core_port_rst_n);
      axi_arready <= core_live & ~read_address_next;
      if (read_exec) begin
        axi_rvalid <= 1'b1;
        axi_rresp <= read_apply ? RESP_OKAY : RESP_SLVERR;
        axi_rdata <= read_apply ? read_value : '0;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_arvalid && axi_arready) begin
      read_address <= axi_araddr[11:2];
    end
  end

  // error counts on clk, cleared by either reset
  always_ff @(posedge clk) begin
    axi_run <= axi_rst_n;
    count_rst_n <= core_rst_n & axi_run;
  end

  always_ff @(posedge clk) begin
    if (!count_rst_n) begin
      stat_errors <= '0;
      ingress_errors <= '0;
    end else begin
      if (stat_error && stat_errors != 8'hff) begin
        stat_errors <= stat_errors + 1'b1;
      end
      if (ingress_error && ingress_errors != 8'hff) begin
        ingress_errors <= ingress_errors + 1'b1;
      end
    end
  end

endmodule
