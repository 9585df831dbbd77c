// Reset synchronizer

module l2_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_n
);

  logic reset_stage1;
  logic reset_stage2;

  // Assert at once and release after two edges, in test mode too. A test-mode
  // bypass multiplexer was mapped with a consensus term that let the raw reset
  // reach functional registers in functional mode, so the tester controls
  // reset through the same two stages, clocked by the group clock.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  assign rst_n = reset_stage2;

endmodule
