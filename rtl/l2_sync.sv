// Two-stage synchronizer

module l2_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  // sample, then resolve
  always_ff @(posedge clk) begin
    sync_stage1 <= data_in;
    sync_stage2 <= sync_stage1;
  end

  assign data_out = sync_stage2;

endmodule
