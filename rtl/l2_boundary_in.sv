// Wrapper input cells

module l2_boundary_in #(
  parameter int CELLS = 136
) (
  input  logic             test_clk,
  input  logic             rst_n,
  input  logic             serial_in,
  output logic             serial_out,
  input  logic             shift,
  input  logic             capture,
  input  logic             update,
  input  logic             drive_unit,
  input  logic [CELLS-1:0] pin,
  output logic [CELLS-1:0] unit
);

  logic [CELLS-1:0] shift_stage;
  logic [CELLS-1:0] update_stage;

  // shift towards the last cell, or capture the pins
  always_ff @(posedge test_clk) begin
    if (!rst_n) begin
      shift_stage <= '0;
    end else if (shift) begin
      shift_stage <= {shift_stage[CELLS-2:0], serial_in};
    end else if (capture) begin
      shift_stage <= pin;
    end
  end

  // hold the applied values
  always_ff @(posedge test_clk) begin
    if (!rst_n) begin
      update_stage <= '0;
    end else if (update) begin
      update_stage <= shift_stage;
    end
  end

  // select pin or wrapper value for the unit
  assign unit = drive_unit ? update_stage : pin;

  assign serial_out = shift_stage[CELLS-1];

endmodule
