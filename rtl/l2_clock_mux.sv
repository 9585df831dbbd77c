// Group clock select

module l2_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk
);

  // test_mode is static and changes only with every clock stopped. The select is built from kit cells, as the clock
  // gates are, so that synthesis and repair keep it: an AND-OR gate of the regular flavor, whose rise and fall delays
  // from each input differ by about 2 ps, with each clock on one input pin only, and an inverter for the select.
  logic functional_select;

  INVx2_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk_functional),
    .A2 (functional_select),
    .B1 (clk_test),
    .B2 (test_mode),
    .Y  (clk)
  );

endmodule
