module arn_skid #(
  parameter int WIDTH = 8,
  parameter bit SKID = 1'b1,
  parameter bit OUTPUT_PORT = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             hold,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_held,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic in_fire;
  logic head_load;
  logic head_enable;
  logic head_clock;
  logic head_valid_next;

  assign in_fire = in_valid & in_ready;
  assign head_load = ~out_valid | out_ready;

  if (SKID) begin : g_skid
    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             skid_held;
    logic             head_held;
    logic             skid_enable;
    logic             skid_clock;
    logic             skid_valid_next;
    logic             head_held_next;

    // The data registers load whenever the port is ready, valid or not, so that no port input
    // reaches a clock gate's enable: a gate leads its registers by its own tree.
    assign head_enable = head_load & (skid_valid | in_ready);
    assign skid_enable = ~head_load & in_ready;
    assign skid_valid_next = ~head_load & (skid_valid | in_fire);
    assign head_valid_next = ~head_load | skid_valid | in_fire;
    assign head_held_next = ~head_load ? head_held : (skid_valid ? skid_held : in_held);

    // a head that drives an output port also takes the port reset
    always_ff @(posedge clk) begin
      if (!rst_n || (OUTPUT_PORT && !port_rst_n)) begin
        out_valid <= 1'b0;
      end else if (head_load) begin
        out_valid <= skid_valid | in_fire;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_valid <= 1'b0;
      end else begin
        skid_valid <= skid_valid_next;
      end
    end

    // a beat that the owner holds at the head next cycle stops the port, so a fast source
    // does not queue a second beat behind it
    always_ff @(posedge clk) begin
      if (!rst_n || !port_rst_n) begin
        in_ready <= 1'b0;
      end else begin
        in_ready <= enable & ~skid_valid_next & ~(head_valid_next & head_held_next & hold);
      end
    end

    always_ff @(posedge clk) begin
      head_held <= head_held_next;
      if (skid_enable) begin
        skid_held <= in_held;
      end
    end

    arn_clock_gate u_skid_gate (
      .clk    (clk),
      .enable (skid_enable),
      .scan_en(scan_en),
      .gclk   (skid_clock)
    );

    always_ff @(posedge skid_clock) begin
      skid_data <= in_data;
    end

    always_ff @(posedge head_clock) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end else begin : g_register
    assign head_enable = in_ready;
    assign head_valid_next = ~head_load | in_fire;

    // one register: the port takes a beat only into an empty head
    always_ff @(posedge clk) begin
      if (!rst_n || (OUTPUT_PORT && !port_rst_n)) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= head_valid_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || !port_rst_n) begin
        in_ready <= 1'b0;
      end else begin
        in_ready <= enable & ~head_valid_next;
      end
    end

    always_ff @(posedge head_clock) begin
      out_data <= in_data;
    end
  end

  // head data
  arn_clock_gate u_head_gate (
    .clk    (clk),
    .enable (head_enable),
    .scan_en(scan_en),
    .gclk   (head_clock)
  );

endmodule
