// Wrapper and scan tester

module l2_tester (
  input  logic        test_clk,
  output logic        test_mode,
  output logic        test_se,
  output logic [15:0] test_si,
  input  logic [15:0] test_so,
  output logic        test_wsi,
  input  logic        test_wso,
  output logic        test_selectwir,
  output logic        test_shiftwr,
  output logic        test_capturewr,
  output logic        test_updatewr,
  input  logic [1:0]  test_phase
);

  import l2_pkg::*;

  localparam int MAX_BITS = 512;

  initial begin
    test_mode = 1'b0;
    test_se = 1'b0;
    test_si = '0;
    test_wsi = 1'b0;
    test_selectwir = 1'b0;
    test_shiftwr = 1'b0;
    test_capturewr = 1'b0;
    test_updatewr = 1'b0;
  end

  // Shift a bit stream; out[i] is test_wso before the edge that takes in[i]
  task automatic shift_stream(input bit select_wir, input int length, input bit [MAX_BITS-1:0] stream_in,
                              output bit [MAX_BITS-1:0] stream_out);
    stream_out = '0;
    @(negedge test_clk);
    test_selectwir = select_wir;
    for (int i = 0; i < length; i++) begin
      test_shiftwr = 1'b1;
      test_wsi = stream_in[i];
      stream_out[i] = test_wso;
      @(negedge test_clk);
    end
    test_shiftwr = 1'b0;
    test_wsi = 1'b0;
  endtask

  // Load a register; bit k of a value is the cell k places from test_wsi
  task automatic shift(input bit select_wir, input int length, input bit [MAX_BITS-1:0] value_in,
                       output bit [MAX_BITS-1:0] value_out);
    bit [MAX_BITS-1:0] stream_in = '0;
    bit [MAX_BITS-1:0] stream_out;
    for (int i = 0; i < length; i++) begin
      stream_in[i] = value_in[length - 1 - i];
    end
    shift_stream(select_wir, length, stream_in, stream_out);
    value_out = '0;
    for (int i = 0; i < length; i++) begin
      value_out[length - 1 - i] = stream_out[i];
    end
  endtask

  task automatic capture(input bit select_wir);
    @(negedge test_clk);
    test_selectwir = select_wir;
    test_capturewr = 1'b1;
    @(negedge test_clk);
    test_capturewr = 1'b0;
  endtask

  task automatic update(input bit select_wir);
    @(negedge test_clk);
    test_selectwir = select_wir;
    test_updatewr = 1'b1;
    @(negedge test_clk);
    test_updatewr = 1'b0;
  endtask

  task automatic load_instruction(input logic [2:0] code);
    bit [MAX_BITS-1:0] value_out;
    shift(1'b1, WIR_BITS, MAX_BITS'(code), value_out);
    update(1'b1);
    test_selectwir = 1'b0;
  endtask

endmodule
