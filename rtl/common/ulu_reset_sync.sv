module ulu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // both edges of the raw reset are sampled, so the flops need no clear
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // test_mode hands the port straight to the domain
  ulu_test_bypass u_bypass (
    .test_mode  (test_mode),
    .test_value (rst_in_n),
    .func_value (stage2),
    .value      (rst_n)
  );

endmodule
