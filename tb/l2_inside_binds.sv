// Fault holders and wrapper watch inside the design

// Stuck cells in the macro models, for MBIST
bind fakeram_256x128 l2_macro_fault #(.ROWS(256), .WIDTH(128)) u_fault (.clk(clk), .memory(memory));
bind fakeregfile_128x64 l2_macro_fault #(.ROWS(128), .WIDTH(64)) u_fault (.clk(wclk), .memory(memory));
bind fakeregfile_64x64 l2_macro_fault #(.ROWS(64), .WIDTH(64)) u_fault (.clk(wclk), .memory(memory));

// The watch binds to the wrapper module, so it runs on the RTL only; a flattened netlist has no such module,
// and the run then says that it went unwatched.
bind l2_wrapper l2_boundary_watch #(
  .INPUT_CELLS  (INPUT_CELLS),
  .OUTPUT_CELLS (OUTPUT_CELLS)
) u_boundary_watch (
  .test_clk     (test_clk),
  .rst_n        (rst_n),
  .instruction  (wir_update),
  .input_shift  (u_boundary_in.shift_stage),
  .output_shift (u_boundary_out.shift_stage)
);
