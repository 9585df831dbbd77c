// Boundary shift stages outside the WBR instructions

module l2_boundary_watch #(
  parameter int INPUT_CELLS = 136,
  parameter int OUTPUT_CELLS = 150
) (
  input logic                    test_clk,
  input logic                    rst_n,
  input logic [2:0]              instruction,
  input logic [INPUT_CELLS-1:0]  input_shift,
  input logic [OUTPUT_CELLS-1:0] output_shift
);

  import l2_pkg::*;
  import l2_fault_pkg::*;

  logic quiet;

  assign quiet = (instruction == WS_BYPASS) || (instruction == WS_MBIST);

  initial begin
    watches_attached++;
  end

  // count the edges judged
  always @(posedge test_clk) begin
    if (rst_n && quiet) begin
      watch_edges++;
    end
  end

  // The mission-mode constraints take these stages as unclocked in WS_BYPASS and WS_MBIST. A test reset
  // still clears them, so the check pauses while the synchronized reset is low.
  input_shift_held: assert property (@(posedge test_clk) disable iff (!rst_n) quiet |=> $stable(input_shift))
    else begin
      watch_errors++;
      $error("input boundary shift stages changed on a test_clk edge under instruction %0d", instruction);
    end

  output_shift_held: assert property (@(posedge test_clk) disable iff (!rst_n) quiet |=> $stable(output_shift))
    else begin
      watch_errors++;
      $error("output boundary shift stages changed on a test_clk edge under instruction %0d", instruction);
    end

endmodule
