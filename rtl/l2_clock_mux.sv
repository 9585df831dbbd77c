// Group clock select

module l2_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk
);

  // test_mode is static and changes only with every clock stopped
  assign clk = test_mode ? clk_test : clk_functional;

endmodule
