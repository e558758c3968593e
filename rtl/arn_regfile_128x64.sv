module arn_regfile_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic read_enable;
  logic write_enable;
  logic read_clock;
  logic write_clock;

  // test mode holds both ports idle, as it holds the chip enable of every sram
  assign read_enable = ren & ~test_mode;
  assign write_enable = wen & ~test_mode;

  arn_clock_gate u_read_gate (
    .clk    (clk),
    .enable (read_enable),
    .scan_en(scan_en),
    .gclk   (read_clock)
  );

  arn_clock_gate u_write_gate (
    .clk    (clk),
    .enable (write_enable),
    .scan_en(scan_en),
    .gclk   (write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk     (read_clock),
    .ren_in   (read_enable),
    .raddr_in (raddr),
    .rdata_out(rdata),
    .wclk     (write_clock),
    .wen_in   (write_enable),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}})
  );

endmodule
