// Clock gate

module l2_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  // The cell's own test enable is tied low. Scan control is folded into enable.
  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (gated_clk)
  );

endmodule
