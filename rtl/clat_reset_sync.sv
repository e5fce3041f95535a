module clat_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  // no reset on the stages, both edges of reset_n pass through them
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~reset_n;
    stage2 <= stage1;
  end

  // test bypass
  assign reset = test_mode ? ~reset_n : stage2;

endmodule
