// Test features from the ports

`timescale 1ns/1ps

module test_netlist_tb;

  localparam int CHAINS = 16;
  localparam int GROUPS = 4;
  localparam int INPUT_CELLS = 136;
  localparam int OUTPUT_CELLS = 150;
  localparam int WBR_CELLS = INPUT_CELLS + OUTPUT_CELLS;
  localparam int MACROS = 10;
  localparam int MBIST_BITS = 1 + 2 * MACROS;
  localparam int MAX_BITS = 512;
  localparam int MAX_SHIFTS = 4096;
  localparam int MBIST_LIMIT = 6000;
  localparam int READY_LIMIT = 400;
  localparam logic [31:0] ID_VALUE = 32'h4132_4C32;

  // output cells, counted from the first output cell
  localparam int READY_CELL = 0;
  localparam int COMMAND_VALID_CELL = 1;
  localparam int REQUEST_VALID_CELL = 50;
  localparam int HREADYOUT_CELL = 116;
  localparam int HRESP_CELL = 117;
  localparam int HRDATA_CELL = 118;

  real core_period = 1.176;
  real fabric_period = 2.0;
  real test_period = 4.0;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic test_clk = 1'b0;
  bit core_run = 1;
  bit fabric_run = 1;
  bit test_run = 1;
  longint core_cycles = 0;

  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic test_rst_n = 1'b0;

  logic        xbar_req_valid;
  logic [63:0] xbar_req_data;
  logic        dp_cmd_credit;
  logic        mem_req_credit;
  logic        mem_fill_valid;
  logic [15:0] mem_fill_data;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        test_mode = 1'b0;
  logic        test_se = 1'b0;
  logic [15:0] test_si = '0;
  logic        test_wsi = 1'b0;
  logic        test_selectwir = 1'b0;
  logic        test_shiftwr = 1'b0;
  logic        test_capturewr = 1'b0;
  logic        test_updatewr = 1'b0;

  wire         xbar_req_ready;
  wire         dp_cmd_valid;
  wire  [47:0] dp_cmd_data;
  wire         mem_req_valid;
  wire  [63:0] mem_req_data;
  wire         mem_fill_credit;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire  [15:0] test_so;
  wire         test_wso;
  wire  [1:0]  test_phase;

  // port bits in boundary cell order, bit 0 next to test_wsi
  wire [OUTPUT_CELLS-1:0] output_pins = {ahb_hrdata, ahb_hresp, ahb_hreadyout, mem_fill_credit, mem_req_data,
                                         mem_req_valid, dp_cmd_data, dp_cmd_valid, xbar_req_ready};

  string mode;
  string flow;
  int code_bypass;
  int code_extest;
  int code_preload;
  int code_intest;
  int code_scan;
  int code_mbist;
  int wir_bits;
  int fault_macro;
  logic [MAX_BITS-1:0] preload_vector;
  logic [MAX_BITS-1:0] extest_inputs;
  logic [MAX_BITS-1:0] intest_vector;
  logic [MAX_BITS-1:0] intest_pins;
  logic [MAX_BITS-1:0] reset_vector;
  logic [MAX_BITS-1:0] scan_vector;
  logic [CHAINS-1:0] load_bits [MAX_SHIFTS];
  logic [CHAINS-1:0] unload_bits [MAX_SHIFTS];
  int load_shifts;
  int unload_shifts;
  string load_file;
  string unload_file;

  // clocks, each stopped low on request
  always begin
    #(core_period / 2.0);
    if (core_run || core_clk) begin
      core_clk = !core_clk;
    end
  end

  initial begin
    #0.31;
    forever begin
      #(fabric_period / 2.0);
      if (fabric_run || fabric_clk) begin
        fabric_clk = !fabric_clk;
      end
    end
  end

  initial begin
    #0.77;
    forever begin
      #(test_period / 2.0);
      if (test_run || test_clk) begin
        test_clk = !test_clk;
      end
    end
  end

  always @(posedge core_clk) begin
    core_cycles++;
  end

  ainslie_l2 dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .test_clk        (test_clk),
    .test_rst_n      (test_rst_n),
    .xbar_req_valid  (xbar_req_valid),
    .xbar_req_data   (xbar_req_data),
    .xbar_req_ready  (xbar_req_ready),
    .dp_cmd_valid    (dp_cmd_valid),
    .dp_cmd_data     (dp_cmd_data),
    .dp_cmd_credit   (dp_cmd_credit),
    .mem_req_valid   (mem_req_valid),
    .mem_req_data    (mem_req_data),
    .mem_req_credit  (mem_req_credit),
    .mem_fill_valid  (mem_fill_valid),
    .mem_fill_data   (mem_fill_data),
    .mem_fill_credit (mem_fill_credit),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .test_mode       (test_mode),
    .test_se         (test_se),
    .test_si         (test_si),
    .test_so         (test_so),
    .test_wsi        (test_wsi),
    .test_wso        (test_wso),
    .test_selectwir  (test_selectwir),
    .test_shiftwr    (test_shiftwr),
    .test_capturewr  (test_capturewr),
    .test_updatewr   (test_updatewr),
    .test_phase      (test_phase)
  );

  // register state of the reference run; empty for a netlist
  test_netlist_state state ();

  // report a judged result and an observation for the reference comparison
  function automatic void check(string name, bit passed, string detail);
    $display("check %s %s %s", name, passed ? "ok" : "bad", detail);
  endfunction

  function automatic string bits(logic [MAX_BITS-1:0] value, int length);
    string text = "";
    for (int k = length - 1; k >= 0; k--) begin
      text = {text, value[k] === 1'b1 ? "1" : (value[k] === 1'b0 ? "0" : "x")};
    end
    return text;
  endfunction

  function automatic logic [MAX_BITS-1:0] low_bits(logic [MAX_BITS-1:0] value, int count);
    return value & ((MAX_BITS'(1) << count) - 1);
  endfunction

  function automatic void observe(string name, logic [MAX_BITS-1:0] value, int length);
    $display("observe %s %s", name, bits(value, length));
  endfunction

  // drive the functional inputs from one boundary-ordered vector
  task automatic drive_inputs(logic [INPUT_CELLS-1:0] value);
    {ahb_hready, ahb_hwdata, ahb_hsize, ahb_hwrite, ahb_htrans, ahb_haddr, ahb_hsel, mem_fill_data, mem_fill_valid,
     mem_req_credit, dp_cmd_credit, xbar_req_data, xbar_req_valid} = value;
  endtask

  task automatic idle_inputs();
    drive_inputs('0);
    ahb_hready = 1'b1;
    ahb_hsize = 3'd2;
  endtask

  // stop every clock low, or start them again
  task automatic stop_clocks(bit core, bit fabric, bit test);
    if (core) begin
      core_run = 0;
    end
    if (fabric) begin
      fabric_run = 0;
    end
    if (test) begin
      test_run = 0;
    end
    #(test_period * 2);
  endtask

  task automatic start_clocks();
    core_run = 1;
    fabric_run = 1;
    test_run = 1;
    @(negedge test_clk);
  endtask

  // wrapper access on test_clk; bit k of a value is the cell k places from test_wsi
  task automatic shift(input bit select_wir, input int length, input logic [MAX_BITS-1:0] value_in,
                       output logic [MAX_BITS-1:0] value_out);
    value_out = '0;
    @(negedge test_clk);
    test_selectwir = select_wir;
    test_shiftwr = 1'b1;
    for (int i = 0; i < length; i++) begin
      test_wsi = value_in[length - 1 - i];
      value_out[length - 1 - i] = test_wso;
      @(negedge test_clk);
    end
    test_shiftwr = 1'b0;
    test_wsi = 1'b0;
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

  task automatic load_instruction(input int code);
    logic [MAX_BITS-1:0] value_out;
    shift(1'b1, wir_bits, MAX_BITS'(code), value_out);
    update(1'b1);
    test_selectwir = 1'b0;
  endtask

  // Flush with zeros, shift in a single one and count the edges until it reaches test_wso
  task automatic measure_length(input bit select_wir, input int limit, output int length);
    @(negedge test_clk);
    test_selectwir = select_wir;
    test_shiftwr = 1'b1;
    test_wsi = 1'b0;
    repeat (limit) @(negedge test_clk);
    if (test_wso !== 1'b0) begin
      length = -1;
    end else begin
      test_wsi = 1'b1;
      @(negedge test_clk);
      test_wsi = 1'b0;
      length = 1;
      while (test_wso !== 1'b1 && length <= limit) begin
        @(negedge test_clk);
        length++;
      end
      if (length > limit) begin
        length = -1;
      end
    end
    test_shiftwr = 1'b0;
  endtask

  // release the core reset and count the core cycles until xbar_req_ready rises
  task automatic release_core(output int cycles);
    longint start;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    start = core_cycles;
    cycles = -1;
    while (core_cycles - start < READY_LIMIT) begin
      @(posedge core_clk);
      #0.1;
      if (xbar_req_ready === 1'b1) begin
        cycles = int'(core_cycles - start);
        break;
      end
    end
  endtask

  task automatic reset_all(string name);
    int cycles;
    test_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (8) @(negedge test_clk);
    test_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    release_core(cycles);
    check(name, cycles >= 256 && cycles <= 266, $sformatf("xbar_req_ready rose %0d core cycles after core_rst_n", cycles));
    observe({name, ".ready_cycles"}, MAX_BITS'(cycles), 16);
    repeat (3) @(negedge test_clk);
  endtask

  // AHB read through the pins, one transfer
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic response);
    int waited = 0;
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(posedge fabric_clk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    do begin
      @(posedge fabric_clk);
      #0.1;
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < 2000);
    data = ahb_hrdata;
    response = ahb_hresp;
  endtask

  task automatic functional_read(string name);
    logic [31:0] data;
    logic response;
    ahb_read(12'h000, data, response);
    check(name, data === ID_VALUE && response === 1'b0, $sformatf("ID reads 0x%08h, response %b", data, response));
    observe({name, ".id"}, MAX_BITS'(data), 32);
  endtask

  function automatic bit idle_outputs(logic [OUTPUT_CELLS-1:0] value);
    return value[READY_CELL] === 1'b1 && value[COMMAND_VALID_CELL] === 1'b0 && value[REQUEST_VALID_CELL] === 1'b0
           && value[HREADYOUT_CELL] === 1'b1 && value[HRESP_CELL] === 1'b0;
  endfunction

  // WIR length and the instruction it captures
  task automatic test_wir();
    logic [MAX_BITS-1:0] value_out;
    int length;
    capture(1'b1);
    shift(1'b1, wir_bits, '0, value_out);
    check("wir", low_bits(value_out, wir_bits) === code_bypass, $sformatf("captures %s after test_rst_n",
          bits(value_out, wir_bits)));
    observe("wir.captured", value_out, wir_bits);
    measure_length(1'b1, 16, length);
    check("wir", length == wir_bits, $sformatf("length %0d", length));
    observe("wir.length", MAX_BITS'(length), 16);
    load_instruction(code_bypass);
  endtask

  // WBY, and the reserved codes that select it
  task automatic test_bypass();
    int length;
    int codes [3] = '{code_bypass, 6, 7};
    foreach (codes[i]) begin
      load_instruction(codes[i]);
      measure_length(1'b0, 16, length);
      check("ws_bypass", length == 1, $sformatf("code %0d: data register of %0d cells", codes[i], length));
      repeat (4) @(negedge core_clk);
      check("ws_bypass", idle_outputs(output_pins), $sformatf("code %0d: output pins show the idle core: %s",
            codes[i], bits(output_pins, 8)));
      observe($sformatf("ws_bypass.pins_code%0d", codes[i]), output_pins, OUTPUT_CELLS);
    end
    load_instruction(code_bypass);
  endtask

  // WBR length, and a preload that leaves the ports functional
  task automatic test_preload();
    logic [MAX_BITS-1:0] value_out;
    int length;
    load_instruction(code_preload);
    measure_length(1'b0, WBR_CELLS + 16, length);
    check("ws_preload", length == WBR_CELLS, $sformatf("WBR of %0d cells", length));
    observe("ws_preload.length", MAX_BITS'(length), 16);
    shift(1'b0, WBR_CELLS, preload_vector, value_out);
    update(1'b0);
    repeat (4) @(negedge core_clk);
    check("ws_preload", idle_outputs(output_pins) && output_pins !== preload_vector[WBR_CELLS-1:INPUT_CELLS],
          $sformatf("output pins stay functional after the update: %s", bits(output_pins, 8)));
    observe("ws_preload.pins", output_pins, OUTPUT_CELLS);
  endtask

  // outputs from the WBR, inputs captured from the pins
  task automatic test_extest();
    logic [MAX_BITS-1:0] value_out;
    stop_clocks(1, 1, 0);
    load_instruction(code_extest);
    check("ws_extest", output_pins === preload_vector[WBR_CELLS-1:INPUT_CELLS],
          $sformatf("output pins carry the preloaded cells: %0d of %0d differ", $countones(output_pins ^
          preload_vector[WBR_CELLS-1:INPUT_CELLS]), OUTPUT_CELLS));
    observe("ws_extest.pins", output_pins, OUTPUT_CELLS);
    drive_inputs(extest_inputs[INPUT_CELLS-1:0]);
    capture(1'b0);
    idle_inputs();
    shift(1'b0, WBR_CELLS, intest_vector, value_out);
    check("ws_extest", value_out[INPUT_CELLS-1:0] === extest_inputs[INPUT_CELLS-1:0],
          $sformatf("input cells captured the pins: %0d of %0d differ", $countones(value_out[INPUT_CELLS-1:0] ^
          extest_inputs[INPUT_CELLS-1:0]), INPUT_CELLS));
    observe("ws_extest.captured", value_out, WBR_CELLS);
    update(1'b0);
    check("ws_extest", output_pins === intest_vector[WBR_CELLS-1:INPUT_CELLS], "a second update reaches the pins");
    start_clocks();
  endtask

  // core inputs from the WBR, outputs held at the WBR, pins cut off from the core
  task automatic test_intest();
    logic [MAX_BITS-1:0] value_out;
    logic [OUTPUT_CELLS-1:0] expected_pins;
    int moved = 0;
    int cycles;
    expected_pins = intest_vector[WBR_CELLS-1:INPUT_CELLS];
    load_instruction(code_intest);
    drive_inputs(intest_pins[INPUT_CELLS-1:0]);
    for (int sample = 0; sample < 6; sample++) begin
      repeat (50) @(negedge core_clk);
      moved += (output_pins !== expected_pins);
    end
    check("ws_intest", moved == 0, $sformatf("output pins held at the WBR in %0d of 6 samples", 6 - moved));
    capture(1'b0);
    shift(1'b0, WBR_CELLS, '0, value_out);
    idle_inputs();
    check("ws_intest", value_out[INPUT_CELLS-1:0] === intest_pins[INPUT_CELLS-1:0],
          "input cells captured the pins");
    check("ws_intest", value_out[INPUT_CELLS+HRDATA_CELL +: 32] === ID_VALUE,
          $sformatf("the core answered the WBR's AHB read of ID with 0x%08h", value_out[INPUT_CELLS+HRDATA_CELL +: 32]));
    check("ws_intest", value_out[INPUT_CELLS+READY_CELL] === 1'b1 && value_out[INPUT_CELLS+COMMAND_VALID_CELL] === 1'b0
          && value_out[INPUT_CELLS+REQUEST_VALID_CELL] === 1'b0,
          "the requests on the pins did not reach the core (ready 1, no command, no miss request)");
    observe("ws_intest.captured", value_out, WBR_CELLS);
    load_instruction(code_bypass);

    // reset the core and fabric, which ran on the WBR's inputs
    fabric_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (8) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    release_core(cycles);
    check("ws_intest", cycles >= 256 && cycles <= 266, $sformatf("core back %0d cycles after its reset", cycles));
    repeat (4) @(negedge fabric_clk);
  endtask

  // test_rst_n with test_clk stopped returns the ports to the core at once
  task automatic test_reset_stopped();
    logic [MAX_BITS-1:0] value_out;
    load_instruction(code_extest);
    shift(1'b0, WBR_CELLS, reset_vector, value_out);
    update(1'b0);
    check("test_rst_n_stopped_clock", output_pins === reset_vector[WBR_CELLS-1:INPUT_CELLS],
          $sformatf("WS_EXTEST drives the pins: %s", bits(output_pins, 8)));
    stop_clocks(0, 0, 1);
    test_rst_n = 1'b0;
    #(test_period);
    check("test_rst_n_stopped_clock", idle_outputs(output_pins),
          $sformatf("pins functional while test_rst_n is low: %s", bits(output_pins, 8)));
    observe("test_rst_n_stopped_clock.pins_low", output_pins, OUTPUT_CELLS);
    test_rst_n = 1'b1;
    #(test_period * 2);
    check("test_rst_n_stopped_clock", idle_outputs(output_pins),
          $sformatf("pins functional after test_rst_n rose, test_clk still stopped: %s", bits(output_pins, 8)));
    observe("test_rst_n_stopped_clock.pins_high", output_pins, OUTPUT_CELLS);
    test_run = 1;
    repeat (4) @(negedge test_clk);
    capture(1'b1);
    shift(1'b1, wir_bits, '0, value_out);
    check("test_rst_n_stopped_clock", low_bits(value_out, wir_bits) === code_bypass,
          $sformatf("WIR holds %s once test_clk runs", bits(value_out, wir_bits)));
  endtask

  // read start, done and fail
  task automatic mbist_read(output logic [MACROS-1:0] done, output logic [MACROS-1:0] failed);
    logic [MAX_BITS-1:0] value_out;
    capture(1'b0);
    shift(1'b0, MBIST_BITS, MAX_BITS'(1), value_out);
    done = value_out[MACROS:1];
    failed = value_out[2*MACROS:MACROS+1];
  endtask

  // March C- on every macro through the MBIST register
  task automatic test_mbist(string name, logic [MACROS-1:0] expected_fail);
    logic [MAX_BITS-1:0] value_out;
    logic [MACROS-1:0] done;
    logic [MACROS-1:0] failed;
    longint start;
    longint done_cycle [MACROS];
    int length;
    load_instruction(code_mbist);
    measure_length(1'b0, 64, length);
    check(name, length == MBIST_BITS, $sformatf("MBIST register of %0d cells", length));
    shift(1'b0, MBIST_BITS, '0, value_out);
    update(1'b0);
    shift(1'b0, MBIST_BITS, MAX_BITS'(1), value_out);
    update(1'b0);
    start = core_cycles;
    $display("mbist: start written at core cycle %0d", start);
    foreach (done_cycle[m]) begin
      done_cycle[m] = -1;
    end
    done = '0;
    while (done !== '1 && core_cycles - start < MBIST_LIMIT) begin
      mbist_read(done, failed);
      for (int m = 0; m < MACROS; m++) begin
        if (done[m] === 1'b1 && done_cycle[m] < 0) begin
          done_cycle[m] = core_cycles - start;
        end
      end
    end
    for (int m = 0; m < MACROS; m++) begin
      $display("mbist_done_by %0d %0d", m, done_cycle[m]);
      observe($sformatf("%s.done_by_%0d", name, m), MAX_BITS'(done_cycle[m]), 16);
    end
    check(name, done === '1, $sformatf("done %b after %0d core cycles", done, core_cycles - start));
    check(name, failed === expected_fail, $sformatf("fail %b, expected %b", failed, expected_fail));
    observe({name, ".fail"}, MAX_BITS'(failed), MACROS);

    // a WIR update aborts and clears done
    load_instruction(code_bypass);
    load_instruction(code_mbist);
    mbist_read(done, failed);
    check(name, done === '0, $sformatf("done %b after a WIR update to WS_BYPASS", done));
  endtask

  // scan through the wrapper: WBR, load, capture, unload
  task automatic test_scan();
    logic [MAX_BITS-1:0] value_out;
    logic [OUTPUT_CELLS-1:0] held;
    int phase_errors = 0;
    int moved = 0;
    load_instruction(code_scan);
    repeat (8) @(negedge core_clk);
    stop_clocks(1, 1, 0);
    shift(1'b0, WBR_CELLS, scan_vector, value_out);
    update(1'b0);
    held = scan_vector[WBR_CELLS-1:INPUT_CELLS];
    check("wp_intest_shift", output_pins === held, "output pins carry the WBR before scan");
    stop_clocks(0, 0, 1);
    test_mode = 1'b1;
    test_se = (mode == "netlist");
    #(test_period);

    // A random load breaks the design's functional assertions until the next reset, so they rest meanwhile.
    $assertoff(0, dut);

    if (mode == "reference") begin
      state.deposit();
      state.readback("loaded");
      test_run = 1;
      @(posedge test_clk);
      $display("scan: capture edge at %0.1f ns", $realtime);
      @(negedge test_clk);
      test_run = 0;
      #(test_period);
      state.readback("captured");
    end else begin
      test_run = 1;
      $display("scan: loading %0d shifts a group from %0.1f ns", load_shifts, $realtime);
      for (int edge_index = 0; edge_index < GROUPS * load_shifts; edge_index++) begin
        int group = edge_index % GROUPS;
        int shift_index = edge_index / GROUPS;
        test_si[4*group +: 4] = load_bits[shift_index][4*group +: 4];
        phase_errors += (test_phase !== 2'(group));
        moved += (output_pins !== held);
        @(posedge test_clk);
        @(negedge test_clk);
      end

      // one capture edge for every group
      test_se = 1'b0;
      moved += (output_pins !== held);
      @(posedge test_clk);
      $display("scan: capture edge at %0.1f ns", $realtime);
      @(negedge test_clk);
      test_se = 1'b1;

      $display("scan: unloading %0d shifts a group", unload_shifts);
      for (int edge_index = 0; edge_index < GROUPS * unload_shifts; edge_index++) begin
        int group = edge_index % GROUPS;
        int shift_index = edge_index / GROUPS;
        $display("unload %0d %0d %b", group, shift_index, test_so);
        test_si[4*group +: 4] = unload_bits[shift_index][4*group +: 4];
        phase_errors += (test_phase !== 2'(group));
        moved += (output_pins !== held);
        @(posedge test_clk);
        @(negedge test_clk);
      end
      test_se = 1'b0;
      check("wp_intest_shift", phase_errors == 0,
            $sformatf("test_phase named the shifting group before every edge, %0d errors", phase_errors));
      check("wp_intest_shift", moved == 0, $sformatf("output pins held at the WBR through scan, %0d moves", moved));
      @(negedge test_clk);
      test_run = 0;
      #(test_period);
    end

    // leave test_mode with every clock stopped, then reset every domain before the clocks run
    test_mode = 1'b0;
    test_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #(test_period);
    start_clocks();
    reset_all("after_scan");
    $asserton(0, dut);
    functional_read("after_scan");
  endtask

  initial begin
    idle_inputs();
    if (!$value$plusargs("mode=%s", mode) || !$value$plusargs("flow=%s", flow)
        || !$value$plusargs("wir_bits=%d", wir_bits) || !$value$plusargs("code_bypass=%d", code_bypass)
        || !$value$plusargs("code_extest=%d", code_extest) || !$value$plusargs("code_preload=%d", code_preload)
        || !$value$plusargs("code_intest=%d", code_intest) || !$value$plusargs("code_scan=%d", code_scan)
        || !$value$plusargs("code_mbist=%d", code_mbist)) begin
      $fatal(1, "test_netlist: +mode, +flow, +wir_bits and the instruction codes are needed");
    end

    // reset with every clock running
    repeat (2) @(negedge test_clk);
    reset_all("reset");

    if (flow == "main") begin
      if (!$value$plusargs("preload=%h", preload_vector) || !$value$plusargs("extest_inputs=%h", extest_inputs)
          || !$value$plusargs("intest=%h", intest_vector) || !$value$plusargs("intest_pins=%h", intest_pins)
          || !$value$plusargs("reset_vector=%h", reset_vector) || !$value$plusargs("scan_vector=%h", scan_vector)
          || !$value$plusargs("load=%s", load_file) || !$value$plusargs("unload=%s", unload_file)
          || !$value$plusargs("load_shifts=%d", load_shifts) || !$value$plusargs("unload_shifts=%d", unload_shifts)) begin
        $fatal(1, "test_netlist: the vectors and scan files of the main flow are needed");
      end
      if (load_shifts < 1 || load_shifts > MAX_SHIFTS || unload_shifts < 1 || unload_shifts > MAX_SHIFTS) begin
        $fatal(1, "test_netlist: %0d or %0d shifts is out of range", load_shifts, unload_shifts);
      end
      $readmemb(load_file, load_bits, 0, load_shifts - 1);
      $readmemb(unload_file, unload_bits, 0, unload_shifts - 1);
      test_wir();
      test_bypass();
      test_preload();
      test_extest();
      test_intest();
      test_reset_stopped();
      test_mbist("ws_mbist", '0);
      test_scan();
    end else if (flow == "mbist_fault") begin
      int cycles;
      if (!$value$plusargs("fault_macro=%d", fault_macro)) begin
        $fatal(1, "test_netlist: +fault_macro is needed");
      end
      test_mbist("mbist_fault", MACROS'(1) << fault_macro);
      load_instruction(code_bypass);
      core_rst_n = 1'b0;
      repeat (8) @(negedge core_clk);
      release_core(cycles);
      check("core_reset_after_mbist", cycles >= 256 && cycles <= 266,
            $sformatf("xbar_req_ready rose %0d core cycles after the core reset", cycles));
      functional_read("core_reset_after_mbist");
    end else begin
      $fatal(1, "test_netlist: unknown flow %s", flow);
    end
    $display("TEST_NETLIST DONE %s %s at %0.1f ns", mode, flow, $realtime);
    $finish;
  end

endmodule
