// Model of the clock gate for the formal proof alone: a latch that is open
// while the clock is low, and an AND of the clock with the latched enable,
// which is what the kit's ICG cell does. Both designs of the proof use it.
module ulu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic enable_latched;

  always_latch
    if (!clk)
      enable_latched = enable | test_enable;

  assign gclk = clk & enable_latched;

endmodule
