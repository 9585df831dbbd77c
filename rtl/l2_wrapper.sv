// IEEE 1500 wrapper

module l2_wrapper
  import l2_pkg::*;
#(
  parameter int INPUT_CELLS = 136,
  parameter int OUTPUT_CELLS = 150,
  parameter int MACROS = 10
) (
  input  logic                    test_clk,
  input  logic                    test_rst_n,
  input  logic                    rst_n,
  input  logic                    test_wsi,
  output logic                    test_wso,
  input  logic                    test_selectwir,
  input  logic                    test_shiftwr,
  input  logic                    test_capturewr,
  input  logic                    test_updatewr,
  input  logic [INPUT_CELLS-1:0]  input_pin,
  output logic [INPUT_CELLS-1:0]  input_unit,
  input  logic [OUTPUT_CELLS-1:0] output_unit,
  output logic [OUTPUT_CELLS-1:0] output_pin,
  output logic                    mbist_select,
  output logic                    mbist_start,
  input  logic [MACROS-1:0]       mbist_done,
  input  logic [MACROS-1:0]       mbist_fail
);

  localparam int MBIST_BITS = 1 + 2 * MACROS;

  logic [WIR_BITS-1:0]   wir_shift;
  logic [WIR_BITS-1:0]   wir_update;
  logic                  bypass_stage;
  logic [MBIST_BITS-1:0] mbist_shift;
  logic                  mbist_start_stage;
  logic                  mbist_select_stage;
  logic [MACROS-1:0]     done_sync;
  logic [MACROS-1:0]     fail_sync;

  logic shift_wir;
  logic capture_wir;
  logic update_wir;
  logic shift_dr;
  logic capture_dr;
  logic update_dr;
  logic select_wbr;
  logic select_mbist;
  logic select_bypass;
  logic drive_unit;
  logic drive_pin;
  logic boundary_link;
  logic boundary_last;

  // split the controls between WIR and data registers
  assign shift_wir = test_selectwir && test_shiftwr;
  assign capture_wir = test_selectwir && test_capturewr;
  assign update_wir = test_selectwir && test_updatewr;
  assign shift_dr = !test_selectwir && test_shiftwr;
  assign capture_dr = !test_selectwir && test_capturewr;
  assign update_dr = !test_selectwir && test_updatewr;

  // shift the instruction, capture the current one
  always_ff @(posedge test_clk) begin
    if (!rst_n) begin
      wir_shift <= WS_BYPASS;
    end else if (shift_wir) begin
      wir_shift <= {wir_shift[WIR_BITS-2:0], test_wsi};
    end else if (capture_wir) begin
      wir_shift <= wir_update;
    end
  end

  // The instruction and its MBIST decode are cleared without test_clk, so a slice with a
  // stopped test clock still comes out of test_rst_n in functional mode.
  always_ff @(posedge test_clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      wir_update <= WS_BYPASS;
      mbist_select_stage <= 1'b0;
    end else if (update_wir) begin
      wir_update <= wir_shift;
      mbist_select_stage <= (wir_shift == WS_MBIST);
    end
  end

  // decode the instruction
  always_comb begin
    select_wbr = 1'b0;
    select_mbist = 1'b0;
    drive_unit = 1'b0;
    drive_pin = 1'b0;
    case (wir_update)
      WS_EXTEST: begin
        select_wbr = 1'b1;
        drive_pin = 1'b1;
      end
      WS_PRELOAD: begin
        select_wbr = 1'b1;
      end
      WS_INTEST, WP_INTEST: begin
        select_wbr = 1'b1;
        drive_unit = 1'b1;
        drive_pin = 1'b1;
      end
      WS_MBIST: begin
        select_mbist = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign select_bypass = !select_wbr && !select_mbist;

  // bypass register
  always_ff @(posedge test_clk) begin
    if (!rst_n) begin
      bypass_stage <= 1'b0;
    end else if (select_bypass && shift_dr) begin
      bypass_stage <= test_wsi;
    end else if (select_bypass && capture_dr) begin
      bypass_stage <= 1'b0;
    end
  end

  // boundary register, input cells first
  l2_boundary_in #(
    .CELLS (INPUT_CELLS)
  ) u_boundary_in (
    .test_clk   (test_clk),
    .rst_n      (rst_n),
    .serial_in  (test_wsi),
    .serial_out (boundary_link),
    .shift      (select_wbr && shift_dr),
    .capture    (select_wbr && capture_dr),
    .update     (select_wbr && update_dr),
    .drive_unit (drive_unit),
    .pin        (input_pin),
    .unit       (input_unit)
  );

  l2_boundary_out #(
    .CELLS (OUTPUT_CELLS)
  ) u_boundary_out (
    .test_clk   (test_clk),
    .rst_n      (rst_n),
    .serial_in  (boundary_link),
    .serial_out (boundary_last),
    .shift      (select_wbr && shift_dr),
    .capture    (select_wbr && capture_dr),
    .update     (select_wbr && update_dr),
    .drive_pin  (drive_pin),
    .unit       (output_unit),
    .pin        (output_pin)
  );

  // bring MBIST results into the test clock
  l2_sync #(
    .WIDTH (2 * MACROS)
  ) u_result_sync (
    .clk      (test_clk),
    .data_in  ({mbist_fail, mbist_done}),
    .data_out ({fail_sync, done_sync})
  );

  // MBIST register: start, done, fail
  always_ff @(posedge test_clk) begin
    if (!rst_n) begin
      mbist_shift <= '0;
    end else if (select_mbist && shift_dr) begin
      mbist_shift <= {mbist_shift[MBIST_BITS-2:0], test_wsi};
    end else if (select_mbist && capture_dr) begin
      mbist_shift <= {fail_sync, done_sync, mbist_start_stage};
    end
  end

  // Clear the start bit with the instruction, for the same reason.
  always_ff @(posedge test_clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      mbist_start_stage <= 1'b0;
    end else if (select_mbist && update_dr) begin
      mbist_start_stage <= mbist_shift[0];
    end
  end

  assign mbist_select = mbist_select_stage;
  assign mbist_start = mbist_start_stage;

  // drive the last stage of the selected register
  always_comb begin
    if (test_selectwir) begin
      test_wso = wir_shift[WIR_BITS-1];
    end else if (select_wbr) begin
      test_wso = boundary_last;
    end else if (select_mbist) begin
      test_wso = mbist_shift[MBIST_BITS-1];
    end else begin
      test_wso = bypass_stage;
    end
  end

endmodule
