// Staggered scan shift through the ports

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real TEST_HALF_NS = 2.0;
  localparam int CHAINS = 16;
  localparam int GROUPS = 4;
  localparam int MAX_SHIFTS = 65536;

  logic              test_clk = 1'b0;
  logic              core_rst_n = 1'b0;
  logic              fabric_rst_n = 1'b0;
  logic              test_rst_n = 1'b0;
  logic              test_mode = 1'b1;
  logic              test_se = 1'b0;
  logic [CHAINS-1:0] test_si = '0;
  logic              test_wsi = 1'b0;
  logic              test_selectwir = 1'b0;
  logic              test_shiftwr = 1'b0;
  logic              test_capturewr = 1'b0;
  logic              test_updatewr = 1'b0;

  wire               xbar_req_ready;
  wire               dp_cmd_valid;
  wire  [47:0]       dp_cmd_data;
  wire               mem_req_valid;
  wire  [63:0]       mem_req_data;
  wire               mem_fill_credit;
  wire               ahb_hreadyout;
  wire               ahb_hresp;
  wire  [31:0]       ahb_hrdata;
  wire  [CHAINS-1:0] test_so;
  wire               test_wso;
  wire  [1:0]        test_phase;

  logic [CHAINS-1:0] stimulus [MAX_SHIFTS];
  string             stimulus_file;
  int                shifts;
  int                wir_code;
  int                wir_bits;
  int                phase_errors = 0;
  int                stagger_errors = 0;
  logic [CHAINS-1:0] held_so;

  always #(TEST_HALF_NS) test_clk = !test_clk;

  // The tester stops the core and fabric clocks in scan, and the functional inputs stay at 0.
  ainslie_l2 dut (
    .core_clk        (1'b0),
    .core_rst_n      (core_rst_n),
    .fabric_clk      (1'b0),
    .fabric_rst_n    (fabric_rst_n),
    .test_clk        (test_clk),
    .test_rst_n      (test_rst_n),
    .xbar_req_valid  (1'b0),
    .xbar_req_data   (64'h0),
    .xbar_req_ready  (xbar_req_ready),
    .dp_cmd_valid    (dp_cmd_valid),
    .dp_cmd_data     (dp_cmd_data),
    .dp_cmd_credit   (1'b0),
    .mem_req_valid   (mem_req_valid),
    .mem_req_data    (mem_req_data),
    .mem_req_credit  (1'b0),
    .mem_fill_valid  (1'b0),
    .mem_fill_data   (16'h0),
    .mem_fill_credit (mem_fill_credit),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'h0),
    .ahb_htrans      (2'b0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      (32'h0),
    .ahb_hready      (1'b1),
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

  // drive the scan inputs of one group from one stimulus word
  task automatic drive_group(input int group, input int shift);
    for (int chain = GROUPS * group; chain < GROUPS * group + GROUPS; chain++) begin
      test_si[chain] = stimulus[shift][chain];
    end
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("shifts=%d", shifts)
        || !$value$plusargs("wir=%d", wir_code) || !$value$plusargs("wir_bits=%d", wir_bits)) begin
      $fatal(1, "scan_shift: +stimulus, +shifts, +wir and +wir_bits are needed");
    end
    if (shifts < 1 || shifts > MAX_SHIFTS) begin
      $fatal(1, "scan_shift: %0d shifts is out of range", shifts);
    end
    $readmemb(stimulus_file, stimulus, 0, shifts - 1);

    // reset with the test clock running
    repeat (4) @(negedge test_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    test_rst_n = 1'b1;
    @(negedge test_clk);
    $display("scan_shift: resets released at %0.1f ns", $realtime);

    // shift the instruction in, last bit first, so that bit 0 ends next to test_wsi
    test_selectwir = 1'b1;
    test_shiftwr = 1'b1;
    for (int bit_index = wir_bits - 1; bit_index >= 0; bit_index--) begin
      test_wsi = wir_code[bit_index];
      @(negedge test_clk);
    end
    test_shiftwr = 1'b0;
    test_updatewr = 1'b1;
    @(negedge test_clk);
    test_updatewr = 1'b0;
    test_selectwir = 1'b0;
    test_wsi = 1'b0;
    $display("scan_shift: instruction %0d loaded, %0d bits", wir_code, wir_bits);

    // enter shift with the first bit of every chain on its input
    if (test_phase !== 2'd0) begin
      $error("scan_shift: test_phase is %b before shift, expected 0", test_phase);
      phase_errors++;
    end
    for (int group = 0; group < GROUPS; group++) begin
      drive_group(group, 0);
    end
    test_se = 1'b1;
    held_so = test_so;
    $display("scan_shift: shifting %0d bits into every chain from %0.1f ns", shifts, $realtime);

    // Each test clock edge shifts the group that test_phase names. A group's inputs change and its
    // outputs are sampled only at the falling edge right after that group's own shift edge.
    for (int edge_index = 0; edge_index < GROUPS * shifts; edge_index++) begin
      int group;
      int shift;
      group = edge_index % GROUPS;
      shift = edge_index / GROUPS + 1;
      if (test_phase !== 2'(group)) begin
        if (phase_errors < 10) begin
          $error("scan_shift: test_phase is %b before edge %0d, expected %0d", test_phase, edge_index, group);
        end
        phase_errors++;
      end
      @(posedge test_clk);
      @(negedge test_clk);
      $display("scan_so %0d %0d %b", group, shift, test_so);

      // see that no other group's outputs moved on this edge
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain / GROUPS != group && test_so[chain] !== held_so[chain]) begin
          if (stagger_errors < 10) begin
            $error("scan_shift: test_so[%0d] of group %0d changed on an edge of group %0d", chain, chain / GROUPS, group);
          end
          stagger_errors++;
        end
      end
      held_so = test_so;
      if (shift < shifts) begin
        drive_group(group, shift);
      end
    end

    test_se = 1'b0;
    if (phase_errors == 0 && stagger_errors == 0) begin
      $display("SCAN_SHIFT DONE");
    end else begin
      $error("scan_shift: %0d phase errors, %0d outputs that moved out of their group's phase", phase_errors,
             stagger_errors);
    end
    $finish;
  end

endmodule
