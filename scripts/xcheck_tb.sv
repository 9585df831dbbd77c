// Control outputs after reset

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_HALF_NS = 0.588;
  localparam real FABRIC_HALF_NS = 1.0;
  localparam real TEST_HALF_NS = 2.0;
  localparam int SETTLE_CYCLES = 20;
  localparam int WATCH_CYCLES = 10;

  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        test_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        test_rst_n = 1'b0;

  logic        xbar_req_valid = 1'b0;
  logic [63:0] xbar_req_data = '0;
  logic        dp_cmd_credit = 1'b0;
  logic        mem_req_credit = 1'b0;
  logic        mem_fill_valid = 1'b0;
  logic [15:0] mem_fill_data = '0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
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

  int          unknown_count = 0;

  // run the three clocks
  always #(CORE_HALF_NS) core_clk = !core_clk;
  always #(FABRIC_HALF_NS) fabric_clk = !fabric_clk;
  always #(TEST_HALF_NS) test_clk = !test_clk;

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

  // report one control output that is X or Z
  task automatic judge(input string name, input logic [1:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      $display("xcheck: %0.3f ns: %s is %b", $realtime, name, value);
    end
  endtask

  task automatic judge_all();
    judge("xbar_req_ready", {1'b0, xbar_req_ready});
    judge("dp_cmd_valid", {1'b0, dp_cmd_valid});
    judge("mem_req_valid", {1'b0, mem_req_valid});
    judge("mem_fill_credit", {1'b0, mem_fill_credit});
    judge("ahb_hreadyout", {1'b0, ahb_hreadyout});
    judge("ahb_hresp", {1'b0, ahb_hresp});
    judge("test_wso", {1'b0, test_wso});
    judge("test_phase", test_phase);
  endtask

  initial begin
    $display("xcheck: resets asserted, clocks running");
    repeat (10) @(posedge test_clk);

    // release the resets between clock edges
    #(0.3);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    test_rst_n = 1'b1;
    $display("xcheck: resets released at %0.3f ns", $realtime);

    // the test clock is the slowest, so this is at least 20 cycles of every clock
    repeat (SETTLE_CYCLES) @(posedge test_clk);
    #(0.5);
    $display("xcheck: judging control outputs at %0.3f ns", $realtime);
    $display("xcheck: xbar_req_ready %b dp_cmd_valid %b mem_req_valid %b mem_fill_credit %b", xbar_req_ready, dp_cmd_valid,
             mem_req_valid, mem_fill_credit);
    $display("xcheck: ahb_hreadyout %b ahb_hresp %b test_wso %b test_phase %b", ahb_hreadyout, ahb_hresp, test_wso, test_phase);
    judge_all();

    // watch them a little longer on every core edge
    repeat (WATCH_CYCLES * 4) begin
      @(negedge core_clk);
      judge_all();
    end

    if (unknown_count == 0) begin
      $display("xcheck: every control output known from %0d test cycles after reset", SETTLE_CYCLES);
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d unknown samples", unknown_count);
    end
    $finish;
  end

endmodule
