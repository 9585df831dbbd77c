// Shift phase and group clocks

module l2_test_clocks
  import l2_pkg::*;
(
  input  logic                   test_clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   test_se,
  output logic [SCAN_GROUPS-1:0] shift_clk,
  output logic [1:0]             test_phase
);

  logic [1:0]             phase;
  logic [SCAN_GROUPS-1:0] group_enable;

  // count shift edges, hold 0 otherwise
  always_ff @(posedge test_clk) begin
    if (!rst_n || !test_se) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign test_phase = phase;

  // pass group g in its own shift phase and every group at capture
  always_comb begin
    for (int g = 0; g < SCAN_GROUPS; g++) begin
      group_enable[g] = test_mode && (!test_se || phase == 2'(g));
    end
  end

  // gate the test clock per group
  l2_clock_gate u_gate_0 (
    .clk       (test_clk),
    .enable    (group_enable[0]),
    .gated_clk (shift_clk[0])
  );

  l2_clock_gate u_gate_1 (
    .clk       (test_clk),
    .enable    (group_enable[1]),
    .gated_clk (shift_clk[1])
  );

  l2_clock_gate u_gate_2 (
    .clk       (test_clk),
    .enable    (group_enable[2]),
    .gated_clk (shift_clk[2])
  );

  l2_clock_gate u_gate_3 (
    .clk       (test_clk),
    .enable    (group_enable[3]),
    .gated_clk (shift_clk[3])
  );

endmodule
