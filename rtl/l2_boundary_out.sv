// Wrapper output cells

module l2_boundary_out #(
  parameter int CELLS = 150
) (
  input  logic             test_clk,
  input  logic             rst_n,
  input  logic             serial_in,
  output logic             serial_out,
  input  logic             shift,
  input  logic             capture,
  input  logic             update,
  input  logic             drive_pin,
  input  logic [CELLS-1:0] unit,
  output logic [CELLS-1:0] pin
);

  logic [CELLS-1:0] shift_stage;
  logic [CELLS-1:0] update_stage;

  // shift towards the last cell, or capture the unit registers
  always_ff @(posedge test_clk) begin
    if (!rst_n) begin
      shift_stage <= '0;
    end else if (shift) begin
      shift_stage <= {shift_stage[CELLS-2:0], serial_in};
    end else if (capture) begin
      shift_stage <= unit;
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

  // select unit register or wrapper value for the pin
  assign pin = drive_pin ? update_stage : unit;

  assign serial_out = shift_stage[CELLS-1];

endmodule
