// Release 1.2's ENTRIES_PEAK register and its read, written against the base
// layout's nets. Register outputs come in as the QN nets of the base flops,
// and the read data's old D nets come in as they are.
module ulu_metal_eco_patch (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] entries_busy_n,
  input  logic [2:0] state_n,
  input  logic       access_write_n,
  input  logic [9:0] access_addr_n,
  input  logic [7:0] read_data_old,
  output logic [7:0] read_data_new
);

  localparam logic [2:0] DECODE           = 3'd1;
  localparam logic [9:0] REG_ENTRIES_PEAK = 10'd20;

  logic [7:0] busy_seen;
  logic       peak_write;
  logic       peak_addr_high;
  logic       peak_addr_low;
  logic       select_peak;
  logic [7:0] entries_peak;

  // a write executes in the cycle after DECODE: its strobe, registered
  always_ff @(posedge clk)
    peak_write <= rst_n && (~state_n == DECODE) && !access_write_n;

  // the address decode in two registered halves, joined after them
  always_ff @(posedge clk) begin
    peak_addr_high <= (~access_addr_n[9:5] == REG_ENTRIES_PEAK[9:5]);
    peak_addr_low  <= (~access_addr_n[4:0] == REG_ENTRIES_PEAK[4:0]);
  end

  assign select_peak = peak_addr_high && peak_addr_low;

  always_ff @(posedge clk)
    busy_seen <= ~entries_busy_n;

  always_ff @(posedge clk) begin
    if (!rst_n)
      entries_peak <= '0;
    else if ((peak_write && select_peak) || busy_seen > entries_peak)
      entries_peak <= busy_seen;
  end

  assign read_data_new = read_data_old | ({8{select_peak && access_write_n}} & entries_peak);

endmodule
