module ulu_rf_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  // each clock pin is charged on every edge, so each runs only on its own access
  logic write_clk;
  logic read_clk;

  ulu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  ulu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ren),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

  // The two clock pins have their own gates and taps, so a read of the word
  // written in the same edge returns old or new data by clock arrival.
  property p_no_read_at_write;
    @(posedge clk) disable iff (scan_en !== 1'b0)
    (wen && ren) |-> raddr != waddr;
  endproperty
  assert property (p_no_read_at_write)
    else $error("read and write of address %0d in one edge", waddr);

endmodule
