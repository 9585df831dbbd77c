// Reset crossing testbench

`timescale 1ps/1ps

// First stage of a two-flop synchronizer that may go metastable
module l2_first_stage_spread #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic [WIDTH-1:0] data_in,
  ref   logic [WIDTH-1:0] stage1
);

  time              edge_time = -1;
  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] pending = '0;
  logic [WIDTH-1:0] unknown;

  always @(posedge clk) begin
    edge_time = $time;
  end

  // note the bits that change between edges
  always @(data_in) begin
    if (l2_reset_crossing_tb.spread_on && $time != edge_time) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (data_in[i] !== previous[i]) begin
          pending[i] = 1'b1;
        end
      end
    end
    previous = data_in;
  end

  // A bit whose input changed since the last edge is unknown after the edge and settles to a random level
  // before the next one. The second stage then sees a clean level, one edge early or late.
  always @(posedge clk) begin
    if (pending != '0) begin
      unknown = pending;
      pending = '0;
      #1;
      for (int i = 0; i < WIDTH; i++) begin
        if (unknown[i]) begin
          stage1[i] = 1'bx;
          l2_reset_crossing_tb.first_stage_samples++;
        end
      end
      @(negedge clk);
      for (int i = 0; i < WIDTH; i++) begin
        if (unknown[i]) begin
          stage1[i] = 1'($urandom_range(1));
        end
      end
    end
  end

endmodule

module l2_reset_crossing_tb;

  localparam int CORE_HALF = 588;
  localparam int FABRIC_HALF = 1000;
  localparam int TEST_HALF = 2000;
  localparam int FABRIC_PERIOD = 2 * FABRIC_HALF;
  localparam int CORE_PERIOD = 2 * CORE_HALF;
  localparam int SPREAD_HOLD = 20;
  localparam int EARLY = 10;
  localparam int ACCESS_BOUND = 200;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_TENANT_HOLD = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h4132_4C32;
  localparam logic [31:0] HOLD_BEFORE = 32'h0000_00A5;
  localparam logic [31:0] HOLD_WRITTEN = 32'h0000_005A;

  // count the fall times of each kind of case
  typedef enum {CORE_READ, CORE_WRITE, FABRIC_WRITE} kind_t;
  localparam int KINDS = 3;
  localparam int STEPS [KINDS] = '{32, 32, 20};

  typedef enum {OKAY, ERROR, HUNG, ABANDONED} result_t;

  // run the three clocks
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic test_clk = 1'b0;

  always #CORE_HALF core_clk = !core_clk;

  initial begin
    #310;
    forever #FABRIC_HALF fabric_clk = !fabric_clk;
  end

  initial begin
    #770;
    forever #TEST_HALF test_clk = !test_clk;
  end

  // drive the pins
  logic        core_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        test_rst_n = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         xbar_req_ready;
  wire         dp_cmd_valid;
  wire  [47:0] dp_cmd_data;
  wire         mem_req_valid;
  wire  [63:0] mem_req_data;
  wire         mem_fill_credit;
  wire  [15:0] test_so;
  wire         test_wso;
  wire  [1:0]  test_phase;

  // take HREADY from the slice, the only slave
  assign ahb_hready = ahb_hreadyout;

  ainslie_l2 dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .test_clk       (test_clk),
    .test_rst_n     (test_rst_n),
    .xbar_req_valid (1'b0),
    .xbar_req_data  (64'd0),
    .xbar_req_ready (xbar_req_ready),
    .dp_cmd_valid   (dp_cmd_valid),
    .dp_cmd_data    (dp_cmd_data),
    .dp_cmd_credit  (1'b0),
    .mem_req_valid  (mem_req_valid),
    .mem_req_data   (mem_req_data),
    .mem_req_credit (1'b0),
    .mem_fill_valid (1'b0),
    .mem_fill_data  (16'd0),
    .mem_fill_credit(mem_fill_credit),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .test_mode      (1'b0),
    .test_se        (1'b0),
    .test_si        (16'd0),
    .test_so        (test_so),
    .test_wsi       (1'b0),
    .test_wso       (test_wso),
    .test_selectwir (1'b0),
    .test_shiftwr   (1'b0),
    .test_capturewr (1'b0),
    .test_updatewr  (1'b0),
    .test_phase     (test_phase)
  );

  // keep the run state
  bit    spread_on = 0;
  bit    judging = 0;
  int    first_stage_samples = 0;
  int    port_spreads = 0;
  int    cases_run = 0;
  int    cases_failed = 0;
  string case_name;
  string failures [$];
  bit    [3:0] unknown_seen;

  function automatic void fail(string message);
    failures.push_back(message);
  endfunction

  // A watched port that changes between edges of its consumer's clock was driven from another domain, and each
  // register behind it may see either level at the next edge. The port is therefore forced to X from the change
  // until 20 ps after that edge.
  time fabric_edge = -1;
  time core_edge = -1;
  time core_reset_released = -1;
  time fabric_reset_released = -1;

  always @(posedge dut.u_ahb.clk) begin
    fabric_edge = $time;
  end

  always @(posedge dut.u_registers.clk) begin
    core_edge = $time;
  end

  initial forever begin
    @(dut.u_ahb.core_rst_n);
    if (spread_on && $time != fabric_edge && $time != core_reset_released) begin
      force dut.u_ahb.core_rst_n = 1'bx;
      port_spreads++;
      @(posedge dut.u_ahb.clk);
      #SPREAD_HOLD;
      release dut.u_ahb.core_rst_n;
      core_reset_released = $time;
    end
  end

  initial forever begin
    @(dut.u_registers.fabric_rst_n);
    if (spread_on && $time != core_edge && $time != fabric_reset_released) begin
      force dut.u_registers.fabric_rst_n = 1'bx;
      port_spreads++;
      @(posedge dut.u_registers.clk);
      #SPREAD_HOLD;
      release dut.u_registers.fabric_rst_n;
      fabric_reset_released = $time;
    end
  end

  // check that state and responses stay known
  function automatic void check_known();
    if (!judging) begin
      return;
    end
    if ($isunknown(dut.u_ahb.state) && !unknown_seen[0]) begin
      unknown_seen[0] = 1;
      fail($sformatf("u_ahb state is unknown (%b) at %0d ps", dut.u_ahb.state, $time));
    end
    if ($isunknown(ahb_hreadyout) && !unknown_seen[1]) begin
      unknown_seen[1] = 1;
      fail($sformatf("ahb_hreadyout is unknown at %0d ps", $time));
    end
    if ($isunknown(ahb_hresp) && !unknown_seen[2]) begin
      unknown_seen[2] = 1;
      fail($sformatf("ahb_hresp is unknown at %0d ps", $time));
    end
    if ($isunknown(dut.u_registers.tenant_hold) && !unknown_seen[3]) begin
      unknown_seen[3] = 1;
      fail($sformatf("TENANT_HOLD is unknown (%b) at %0d ps", dut.u_registers.tenant_hold, $time));
    end
  endfunction

  always @(dut.u_ahb.state or ahb_hreadyout or ahb_hresp or dut.u_registers.tenant_hold) begin
    check_known();
  end

  // leave the bus at once when the fabric reset falls
  always @(negedge fabric_rst_n) begin
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
  end

  // run one AHB-Lite transfer from a rising fabric edge
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output result_t result, output logic [31:0] rdata, output int waits);
    bit error_first = 0;
    bit accepted = 0;
    string name = $sformatf("%s 0x%03h", write ? "write" : "read", address);
    rdata = 'x;
    waits = 0;

    // drive the address phase
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize <= 3'd2;
    while (!accepted) begin
      @(posedge fabric_clk);
      if (!fabric_rst_n) begin
        result = ABANDONED;
        return;
      end
      accepted = ahb_hready === 1'b1;
      if (!accepted && ++waits > ACCESS_BOUND) begin
        fail($sformatf("%s: address phase not taken within %0d fabric cycles", name, ACCESS_BOUND));
        result = HUNG;
        return;
      end
    end
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= wdata;
    waits = 0;

    // wait for the response
    forever begin
      @(posedge fabric_clk);
      if (!fabric_rst_n) begin
        result = ABANDONED;
        return;
      end
      if (ahb_hreadyout === 1'b1) begin
        if (ahb_hresp === 1'b1) begin
          if (!error_first) begin
            fail($sformatf("%s: ERROR without its first cycle with HREADYOUT low", name));
          end
          result = ERROR;
        end else begin
          if (error_first) begin
            fail($sformatf("%s: ERROR response not held for its second cycle", name));
          end
          result = OKAY;
          rdata = ahb_hrdata;
        end
        return;
      end
      if (error_first) begin
        fail($sformatf("%s: ERROR response not held for its second cycle", name));
      end
      error_first = ahb_hresp === 1'b1;
      if (++waits > ACCESS_BOUND) begin
        fail($sformatf("%s: no response within %0d fabric cycles", name, ACCESS_BOUND));
        result = HUNG;
        return;
      end
    end
  endtask

  // read and expect a value
  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string when);
    result_t result;
    logic [31:0] rdata;
    int waits;
    @(posedge fabric_clk);
    access(0, address, '0, result, rdata, waits);
    if (result != OKAY) begin
      fail($sformatf("read 0x%03h %s: %s, not served", address, when, result.name()));
    end else if (rdata !== expected) begin
      fail($sformatf("read 0x%03h %s: OKAY with 0x%08h, expected 0x%08h", address, when, rdata, expected));
    end
  endtask

  // write and expect OKAY
  task automatic expect_write(logic [11:0] address, logic [31:0] wdata, string when);
    result_t result;
    logic [31:0] rdata;
    int waits;
    @(posedge fabric_clk);
    access(1, address, wdata, result, rdata, waits);
    if (result != OKAY) begin
      fail($sformatf("write 0x%03h %s: %s, not served", address, when, result.name()));
    end
  endtask

  // reset all three domains between edges
  task automatic full_reset();
    judging = 0;
    #333;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    test_rst_n = 1'b0;
    repeat (8) @(posedge fabric_clk);
    #137;
    test_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (12) @(posedge fabric_clk);
    failures.delete();
    unknown_seen = '0;
    judging = 1;
    check_known();
  endtask

  // place the fall: quarter fabric periods from 1.5 periods before the accept edge for a core reset, and
  // 10 ps before each core edge from the address phase on for a fabric reset
  function automatic time fall_time(kind_t kind, int step, time start);
    time first_core_edge;
    if (kind == FABRIC_WRITE) begin
      first_core_edge = ((start - CORE_HALF) / CORE_PERIOD + 1) * CORE_PERIOD + CORE_HALF;
      return first_core_edge + step * CORE_PERIOD - EARLY;
    end
    return start + FABRIC_PERIOD / 4 - EARLY + step * (FABRIC_PERIOD / 4);
  endfunction

  // name a kind of case
  function automatic string describe(kind_t kind);
    case (kind)
      CORE_READ: return "core reset, read 0x000";
      CORE_WRITE: return "core reset, write 0x014";
      default: return "fabric reset, write 0x014";
    endcase
  endfunction

  // run one case: reset, access, fall, recovery
  task automatic run_case(kind_t kind, int step);
    time start;
    time fall;
    result_t result;
    logic [31:0] rdata;
    int waits;
    bit write = kind != CORE_READ;
    logic [11:0] address = write ? ADDRESS_TENANT_HOLD : ADDRESS_ID;
    string summary;

    full_reset();
    if (kind == FABRIC_WRITE) begin
      expect_write(ADDRESS_TENANT_HOLD, HOLD_BEFORE, "before the reset");
      expect_read(ADDRESS_TENANT_HOLD, HOLD_BEFORE, "before the reset");
    end

    @(posedge fabric_clk);
    start = $time;
    fall = fall_time(kind, step, start);
    case_name = $sformatf("%s, fall at accept edge %s%0d ps", describe(kind),
                          fall >= start + FABRIC_PERIOD ? "+" : "-",
                          fall >= start + FABRIC_PERIOD ? fall - start - FABRIC_PERIOD : start + FABRIC_PERIOD - fall);
    fork
      access(write, address, HOLD_WRITTEN, result, rdata, waits);
      begin
        #(fall - start);
        if (kind == FABRIC_WRITE) begin
          fabric_rst_n = 1'b0;
          repeat (6) @(posedge fabric_clk);
          #411;
          fabric_rst_n = 1'b1;
        end else begin
          core_rst_n = 1'b0;
          repeat (10) @(posedge fabric_clk);
          #411;
          core_rst_n = 1'b1;
        end
      end
    join

    // judge the access under the reset
    summary = $sformatf("%s after %0d waits", result.name(), waits);
    if (result == OKAY && !write && rdata !== ID_VALUE) begin
      fail($sformatf("read 0x%03h under the reset: OKAY with 0x%08h, expected 0x%08h", address, rdata, ID_VALUE));
    end
    if (kind != FABRIC_WRITE && result == ABANDONED) begin
      fail("the access was abandoned without a fabric reset");
    end

    // check the recovery
    repeat (10) @(posedge fabric_clk);
    expect_read(ADDRESS_TENANT_HOLD, 32'd0, "after the reset");
    expect_read(ADDRESS_ID, ID_VALUE, "after the reset");

    cases_run++;
    if (failures.size() == 0) begin
      $display("PASS reset_crossing: %s: %s, then served", case_name, summary);
    end else begin
      cases_failed++;
      $display("FAIL reset_crossing: %s: %s", case_name, failures[0]);
      for (int i = 1; i < failures.size() && i < 4; i++) begin
        $display("  also: %s", failures[i]);
      end
    end
  endtask

  initial begin
    automatic int planned = 0;
    foreach (STEPS[kind]) begin
      planned += STEPS[kind];
    end
    $display("reset_crossing: %0d cases planned", planned);

    // reset first with the models off, so that the start from X is not taken for a crossing
    full_reset();
    spread_on = 1;

    for (int kind = 0; kind < KINDS; kind++) begin
      $display("reset_crossing: %s, %0d fall times", describe(kind_t'(kind)), STEPS[kind]);
      for (int step = 0; step < STEPS[kind]; step++) begin
        run_case(kind_t'(kind), step);
      end
    end

    $display("reset_crossing: %0d port spreads, %0d metastable first-stage samples", port_spreads,
             first_stage_samples);
    $display("reset_crossing: %0d cases run of %0d planned, %0d failed", cases_run, planned, cases_failed);
    $finish;
  end

endmodule
