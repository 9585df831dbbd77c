// Reset synchronizer

module l2_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic reset_stage1;
  logic reset_stage2;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  // Bypass the stages in test mode so that the tester drives reset directly.
  assign rst_n = test_mode ? rst_async_n : reset_stage2;

endmodule
