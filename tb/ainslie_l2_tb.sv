// Ainslie-L2 top-level testbench

`timescale 1ns/1ps

module ainslie_l2_tb;

  import l2_pkg::*;
  import l2_ref_model_pkg::*;

  localparam int WBR_INPUTS = 136;
  localparam int WBR_CELLS = 286;
  localparam int MBIST_BITS = 21;
  localparam int MACROS = 10;

  // Register addresses
  localparam int REG_ID = 'h000;
  localparam int REG_CONFIG = 'h004;
  localparam int REG_STATUS = 'h008;
  localparam int REG_FILL_CHECK_ERRORS = 'h00C;
  localparam int REG_CONTROL = 'h010;
  localparam int REG_TENANT_HOLD = 'h014;
  localparam int REG_FIRST_UNMAPPED = 'h018;
  localparam int REG_FILL_BUCKET = 'h00;
  localparam int REG_WB_BUCKET = 'h04;
  localparam int REG_WAY_QUOTA = 'h08;
  localparam int REG_MSHR_RESERVE = 'h0C;
  localparam int REG_MEM_CLASS = 'h10;
  localparam int REG_HITS = 'h14;
  localparam int REG_MISSES = 'h18;
  localparam int REG_MERGES = 'h1C;

  // Core cycles after the OKAY of a TENANT_HOLD write in which the grant of its acknowledge edge may still leave
  localparam int HOLD_GRACE_CYCLES = 8;
  localparam int HOLD_SWEEP_OFFSETS = 18;

  // Core cycles from the acceptance of an access to the victim line of an entry whose writeback was sent to the
  // access's own fill request: L3 three cycles after acceptance, the grant, then the writeback and the fill request,
  // with room for memory request credits
  localparam int VICTIM_ACCESS_CYCLES = 16;

  // Clocks
  real core_period = 1.176;
  real fabric_period = 2.0;
  real test_period = 4.0;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic test_clk = 1'b0;
  bit core_clock_run = 1;
  bit fabric_clock_run = 1;
  bit test_clock_run = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.176;
    end
  end

  // Stop each clock low when asked
  always begin
    #(core_period / 2.0);
    if (core_clock_run || core_clk) begin
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0.31;
    forever begin
      #(fabric_period / 2.0);
      if (fabric_clock_run || fabric_clk) begin
        fabric_clk = ~fabric_clk;
      end
    end
  end

  initial begin
    #0.77;
    forever begin
      #(test_period / 2.0);
      if (test_clock_run || test_clk) begin
        test_clk = ~test_clk;
      end
    end
  end

  // Resets
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic test_rst_n = 1'b0;

  // Ports
  wire         xbar_req_valid;
  wire  [63:0] xbar_req_data;
  wire         xbar_req_ready;
  wire         dp_cmd_valid;
  wire  [47:0] dp_cmd_data;
  wire         dp_cmd_credit;
  wire         mem_req_valid;
  wire  [63:0] mem_req_data;
  wire         mem_req_credit;
  wire         mem_fill_valid;
  wire  [15:0] mem_fill_data;
  wire         mem_fill_credit;
  wire         ahb_hsel;
  wire  [11:0] ahb_haddr;
  wire  [1:0]  ahb_htrans;
  wire         ahb_hwrite;
  wire  [2:0]  ahb_hsize;
  wire  [31:0] ahb_hwdata;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         test_mode;
  wire         test_se;
  wire  [15:0] test_si;
  wire  [15:0] test_so;
  wire         test_wsi;
  wire         test_wso;
  wire         test_selectwir;
  wire         test_shiftwr;
  wire         test_capturewr;
  wire         test_updatewr;
  wire  [1:0]  test_phase;

  // Agent side of the functional inputs
  wire         agent_xbar_valid;
  wire  [63:0] agent_xbar_data;
  wire         agent_dp_credit;
  wire         agent_mem_credit;
  wire         agent_fill_valid;
  wire  [15:0] agent_fill_data;
  wire         agent_hsel;
  wire  [11:0] agent_haddr;
  wire  [1:0]  agent_htrans;
  wire         agent_hwrite;
  wire  [2:0]  agent_hsize;
  wire  [31:0] agent_hwdata;
  wire         agent_hready;

  // Input pins in wrapper cell order, with a tester override
  bit [WBR_INPUTS-1:0] pin_force = '0;
  bit pin_force_on = 0;
  wire [WBR_INPUTS-1:0] agent_inputs = {agent_hready, agent_hwdata, agent_hsize, agent_hwrite, agent_htrans,
                                        agent_haddr, agent_hsel, agent_fill_data, agent_fill_valid,
                                        agent_mem_credit, agent_dp_credit, agent_xbar_data, agent_xbar_valid};
  wire [WBR_INPUTS-1:0] pin_inputs = pin_force_on ? pin_force : agent_inputs;
  assign {ahb_hready, ahb_hwdata, ahb_hsize, ahb_hwrite, ahb_htrans, ahb_haddr, ahb_hsel, mem_fill_data,
          mem_fill_valid, mem_req_credit, dp_cmd_credit, xbar_req_data, xbar_req_valid} = pin_inputs;
  wire [WBR_CELLS-WBR_INPUTS-1:0] pin_outputs = {ahb_hrdata, ahb_hresp, ahb_hreadyout, mem_fill_credit,
                                                 mem_req_data, mem_req_valid, dp_cmd_data, dp_cmd_valid,
                                                 xbar_req_ready};

  ainslie_l2 dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .test_clk(test_clk),
    .test_rst_n(test_rst_n),
    .xbar_req_valid(xbar_req_valid),
    .xbar_req_data(xbar_req_data),
    .xbar_req_ready(xbar_req_ready),
    .dp_cmd_valid(dp_cmd_valid),
    .dp_cmd_data(dp_cmd_data),
    .dp_cmd_credit(dp_cmd_credit),
    .mem_req_valid(mem_req_valid),
    .mem_req_data(mem_req_data),
    .mem_req_credit(mem_req_credit),
    .mem_fill_valid(mem_fill_valid),
    .mem_fill_data(mem_fill_data),
    .mem_fill_credit(mem_fill_credit),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .test_mode(test_mode),
    .test_se(test_se),
    .test_si(test_si),
    .test_so(test_so),
    .test_wsi(test_wsi),
    .test_wso(test_wso),
    .test_selectwir(test_selectwir),
    .test_shiftwr(test_shiftwr),
    .test_capturewr(test_capturewr),
    .test_updatewr(test_updatewr),
    .test_phase(test_phase)
  );

  l2_xbar_driver u_xbar (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .xbar_req_valid(agent_xbar_valid),
    .xbar_req_data(agent_xbar_data),
    .xbar_req_ready(xbar_req_ready)
  );

  l2_partition_agent u_partition (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .dp_cmd_valid(dp_cmd_valid),
    .dp_cmd_data(dp_cmd_data),
    .dp_cmd_credit(agent_dp_credit)
  );

  l2_memory_agent u_memory (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .mem_req_valid(mem_req_valid),
    .mem_req_data(mem_req_data),
    .mem_req_credit(agent_mem_credit),
    .mem_fill_valid(agent_fill_valid),
    .mem_fill_data(agent_fill_data),
    .mem_fill_credit(mem_fill_credit)
  );

  l2_ahb_master u_ahb (
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .ahb_hsel(agent_hsel),
    .ahb_haddr(agent_haddr),
    .ahb_htrans(agent_htrans),
    .ahb_hwrite(agent_hwrite),
    .ahb_hsize(agent_hsize),
    .ahb_hwdata(agent_hwdata),
    .ahb_hready(agent_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  l2_tester u_tester (
    .test_clk(test_clk),
    .test_mode(test_mode),
    .test_se(test_se),
    .test_si(test_si),
    .test_so(test_so),
    .test_wsi(test_wsi),
    .test_wso(test_wso),
    .test_selectwir(test_selectwir),
    .test_shiftwr(test_shiftwr),
    .test_capturewr(test_capturewr),
    .test_updatewr(test_updatewr),
    .test_phase(test_phase)
  );

  // Scoreboard and run state
  l2_ref_model model = new();
  string test_name = "basic";
  int seed = 1;
  int bench_errors = 0;
  longint cycle = 0;
  bit monitor_on = 0;
  int next_id = 1;
  longint last_command_cycle = 0;

  function automatic void fail(string message);
    bench_errors++;
    if (bench_errors <= 40) begin
      $display("ERROR bench %s cycle %0d: %s", test_name, cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s: %s", $realtime, test_name, message);
  endfunction

  // Mark a review case whose checks have run
  function automatic void covered(string name);
    $display("COVER_%s %s cycle %0d", name, test_name, cycle);
  endfunction

  // Core reset window: outputs stay low until the invalidation ends
  bit core_window = 1;
  longint release_cycle = -1;
  longint ready_cycle = -1;
  int invalidation_cycles = -1;
  int core_reset_edges = 0;

  always @(negedge core_rst_n) begin
    model.core_reset();
    core_window = 1;
    core_reset_edges = 0;
  end

  // A fabric reset clears TENANT_HOLD as well
  always @(negedge fabric_rst_n) begin
    model.fabric_reset();
  end

  // Port trace from the cycle given by +trace
  longint trace_from = -1;

  initial begin
    if (!$value$plusargs("trace=%d", trace_from)) begin
      trace_from = -1;
    end
  end

  always @(posedge core_clk) begin
    if (trace_from >= 0 && cycle >= trace_from && core_rst_n) begin
      if (xbar_req_valid && xbar_req_ready) begin
        $display("TRACE %0d accept id %0d line %h tenant %0d write %0d", cycle, xbar_req_data[63:REQ_ID_LSB],
                 xbar_req_data[LINE_BITS-1:0], xbar_req_data[REQ_WRITE_BIT-1:REQ_TENANT_LSB],
                 xbar_req_data[REQ_WRITE_BIT]);
      end
      if (dp_cmd_valid) begin
        $display("TRACE %0d command kind %0d set %0d way %0d tenant %0d id %0d entry %0d slot %0d merged %0d",
                 cycle, dp_cmd_data[1:0], dp_cmd_data[9:2], dp_cmd_data[13:10], dp_cmd_data[20:18],
                 dp_cmd_data[38:21], dp_cmd_data[44:39], dp_cmd_data[46:45], dp_cmd_data[47]);
      end
      if (mem_req_valid) begin
        $display("TRACE %0d miss request writeback %0d line %h entry %0d tenant %0d way %0d class %0d seq %0d",
                 cycle, mem_req_data[0], mem_req_data[38:1], mem_req_data[44:39], mem_req_data[47:45],
                 mem_req_data[51:48], mem_req_data[55:52], mem_req_data[63:56]);
      end
      if (mem_fill_valid) begin
        $display("TRACE %0d fill return entry %0d check %h", cycle, mem_fill_data[5:0], mem_fill_data[15:6]);
      end
      if (mem_fill_credit || dp_cmd_credit || mem_req_credit) begin
        $display("TRACE %0d credits fill %0d command %0d request %0d", cycle, mem_fill_credit, dp_cmd_credit,
                 mem_req_credit);
      end
    end
  end

  // Port monitor feeding the scoreboard
  always @(posedge core_clk) begin
    cycle++;
    model.cycle = cycle;
    model.now = $realtime;
    if (!core_rst_n) begin
      core_reset_edges++;
    end
    if (monitor_on) begin
      if (!core_rst_n) begin
        release_cycle = -1;
      end else begin
        if (core_window) begin
          if (release_cycle < 0) begin
            release_cycle = cycle;
          end
          if (xbar_req_ready) begin
            core_window = 0;
            ready_cycle = cycle;
            invalidation_cycles = int'(cycle - release_cycle);
            if (invalidation_cycles < 256 || invalidation_cycles > 266) begin
              fail($sformatf("xbar_req_ready rose %0d cycles after the core reset release", invalidation_cycles));
            end
          end
        end
        if (xbar_req_valid && xbar_req_ready) begin
          model.accept(xbar_req_data);
        end
        if (mem_req_valid) begin
          model.mem_request(mem_req_data);
          if (!mem_req_data[MREQ_KIND_BIT]) begin
            u_partition.granted(int'(mem_req_data[MREQ_TENANT_LSB-1:MREQ_ENTRY_LSB]),
                                longint'(mem_req_data[MREQ_ENTRY_LSB-1:MREQ_LINE_LSB]));
          end
        end
        if (mem_fill_valid) begin
          model.fill_returned(mem_fill_data);
        end
        if (dp_cmd_valid) begin
          model.command(dp_cmd_data);
          last_command_cycle = cycle;
        end
      end
      // Skip the first edge of a reset, the one that resets the output registers
      if (core_window && (core_rst_n || core_reset_edges > 1)
          && (dp_cmd_valid || mem_req_valid || mem_fill_credit || (!core_rst_n && xbar_req_ready))) begin
        fail($sformatf("core output active during the core reset or the invalidation: reset %0d cmd %0d req %0d fill credit %0d ready %0d, %0d cycles after release",
                       !core_rst_n, dp_cmd_valid, mem_req_valid, mem_fill_credit, xbar_req_ready,
                       release_cycle < 0 ? -1 : cycle - release_cycle));
      end
    end
  end

  // Carry writeback data to the memory side and fill data to the partition between clock edges
  always @(negedge core_clk) begin
    while (u_partition.evicted_entry.size() > 0) begin
      u_memory.writeback_data(u_partition.evicted_entry.pop_front(), u_partition.evicted_line.pop_front(),
                              u_partition.evicted_value.pop_front());
    end
    while (u_memory.delivered_entry.size() > 0) begin
      u_partition.deliver_fill(u_memory.delivered_entry.pop_front(), u_memory.delivered_line.pop_front(),
                               u_memory.delivered_value.pop_front());
    end
  end

  // Progress watchdog
  always @(posedge core_clk) begin
    if (monitor_on && core_rst_n && model.outstanding() > 0 && cycle - last_command_cycle > 8000) begin
      fail($sformatf("no command for 8000 cycles with %0d requests outstanding", model.outstanding()));
      finish_run();
    end
    if (model.outstanding() == 0) begin
      last_command_cycle = cycle;
    end
  end

  // Run watchdog
  initial begin
    #200us;
    fail("run watchdog expired");
    finish_run();
  end

  // Requests
  function automatic longint unsigned make_line(int set, int tag);
    return (longint'(tag) << SET_BITS) | longint'(set);
  endfunction

  function automatic int send(longint unsigned line, int tenant, bit write, int mask = 15);
    logic [63:0] data;
    int id = next_id;
    next_id = next_id + 1;
    if (next_id >= (1 << ID_BITS)) begin
      next_id = 1;
    end
    data = '0;
    data[LINE_BITS-1:0] = line[LINE_BITS-1:0];
    data[REQ_WRITE_BIT-1:REQ_TENANT_LSB] = 3'(tenant);
    data[REQ_WRITE_BIT] = write;
    data[REQ_ID_LSB-1:REQ_MASK_LSB] = 4'(mask);
    data[63:REQ_ID_LSB] = 18'(id);
    u_partition.requested(id, line[LINE_BITS-1:0]);
    u_xbar.queue.push_back(data);
    return id;
  endfunction

  task automatic wait_core(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_answered(int id, int limit = 4000);
    int waited = 0;
    while (!model.answered(id)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("ID %0d not answered after %0d cycles", id, limit));
        return;
      end
    end
  endtask

  task automatic drain(int limit = 20000);
    int waited = 0;
    while (!(u_xbar.idle() && model.outstanding() == 0 && u_memory.pending.size() == 0)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("drain timed out: %0d requests outstanding, %0d memory requests pending",
                       model.outstanding(), u_memory.pending.size()));
        return;
      end
    end
    wait_core(40);
  endtask

  // One request at a time, each checked against the exact outcome
  task automatic serial(longint unsigned line, int tenant, bit write, output int id);
    id = send(line, tenant, write);
    wait_answered(id);
    wait_core(8);
  endtask

  function automatic bit result_merged(int id);
    if (!model.results.exists(id)) begin
      return 0;
    end
    return model.results[id].merged;
  endfunction

  // Registers
  function automatic int tenant_register(int tenant, int offset);
    return 'h100 + 'h20 * tenant + offset;
  endfunction

  task automatic reg_read(int address, output logic [31:0] data, output bit error);
    bit abandoned;
    u_ahb.access(1'b0, 12'(address), 3'd2, 32'd0, data, error, abandoned);
    if (abandoned) begin
      fail($sformatf("read of 0x%03h abandoned", address));
    end
  endtask

  task automatic reg_check(int address);
    logic [31:0] data;
    bit error;
    bit [31:0] expected;
    bit [31:0] compare;
    bit expected_error = model.register_read(address, expected, compare);
    reg_read(address, data, error);
    if (error != expected_error) begin
      fail($sformatf("read of 0x%03h gave %s, expected %s", address, error ? "ERROR" : "OKAY",
                     expected_error ? "ERROR" : "OKAY"));
    end else if (!error && ((data ^ expected) & compare) != 0) begin
      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", address, data, expected));
    end
  endtask

  task automatic reg_write(int address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit abandoned;
    bit expected_error = model.register_write(address, data);
    u_ahb.access(1'b1, 12'(address), 3'd2, data, rdata, error, abandoned);
    model.register_done();
    if (address == REG_TENANT_HOLD && !error && !abandoned) begin
      model.hold_applied(u_ahb.last_done_time, HOLD_GRACE_CYCLES * core_period);
    end
    if (abandoned) begin
      fail($sformatf("write of 0x%03h abandoned", address));
    end else if (error != expected_error) begin
      fail($sformatf("write of 0x%08h to 0x%03h gave %s, expected %s", data, address, error ? "ERROR" : "OKAY",
                     expected_error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic check_counters();
    for (int t = 0; t < TENANTS; t++) begin
      reg_check(tenant_register(t, REG_HITS));
      reg_check(tenant_register(t, REG_MISSES));
      reg_check(tenant_register(t, REG_MERGES));
    end
    reg_check(REG_FILL_CHECK_ERRORS);
  endtask

  // HOLD_STALL can be 1 only after a hold has been in force since its last clear
  bit stall_flag_possible = 0;

  always @(posedge core_clk) begin
    if (model.tenant_hold != 0) begin
      stall_flag_possible = 1;
    end
  end

  always @(negedge core_rst_n) begin
    stall_flag_possible = 0;
  end

  task automatic check_status(bit idle);
    logic [31:0] data;
    bit error;
    reg_read(REG_STATUS, data, error);
    if (error) begin
      fail("STATUS read gave ERROR");
    end else if (data[1] && !stall_flag_possible) begin
      fail($sformatf("STATUS 0x%08h shows HOLD_STALL with no hold in force since it was last cleared", data));
    end else if (idle && (data & ~32'h2) != 32'h1) begin
      fail($sformatf("STATUS 0x%08h at idle, expected 0x00000001%s", data,
                     stall_flag_possible ? " or 0x00000003" : ""));
    end else if (data[13:8] > MSHR_ENTRIES || data[20:16] > QUEUED_ENTRIES || data[27:24] > REPLAY_ENTRIES
                 || (data & 32'hF0E0C0FC) != 0) begin
      fail($sformatf("STATUS 0x%08h out of range", data));
    end
  endtask

  // Compare the STATUS occupancy fields where the traffic makes them exact
  task automatic check_status_exact(int mshrs, int queued, int replay, string what);
    logic [31:0] data;
    bit error;
    reg_read(REG_STATUS, data, error);
    note($sformatf("%s: STATUS 0x%08h", what, data));
    if (error) begin
      fail($sformatf("%s: STATUS read gave ERROR", what));
    end else if (data[13:8] != 6'(mshrs) || data[20:16] != 5'(queued) || data[27:24] != 4'(replay)) begin
      fail($sformatf("%s: STATUS shows %0d MSHRs, %0d queued and %0d replay entries, expected %0d, %0d and %0d",
                     what, data[13:8], data[20:16], data[27:24], mshrs, queued, replay));
    end
  endtask

  // Resets; the agents and the crossbar share the core reset
  task automatic core_reset(int low_cycles = 8);
    #(core_period * 0.37);
    core_rst_n = 1'b0;
    wait_core(low_cycles);
    #(core_period * 0.41);
    core_rst_n = 1'b1;
    wait_ready();
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (core_window) begin
      @(posedge core_clk);
      waited++;
      if (waited > 600) begin
        fail("xbar_req_ready never rose after the core reset");
        return;
      end
    end
  endtask

  task automatic fabric_reset();
    #(fabric_period * 0.3);
    fabric_rst_n = 1'b0;
    repeat (4) @(posedge fabric_clk);
    #(fabric_period * 0.2);
    fabric_rst_n = 1'b1;
    repeat (3) @(posedge fabric_clk);
  endtask

  task automatic test_reset();
    test_rst_n = 1'b0;
    #(test_period * 1.3);
    test_rst_n = 1'b1;
  endtask

  task automatic bring_up();
    wait_core(3);
    monitor_on = 1;
    wait_core(5);
    test_rst_n = 1'b1;
    #(fabric_period * 0.6);
    fabric_rst_n = 1'b1;
    #(core_period * 0.45);
    core_rst_n = 1'b1;
    wait_ready();
    u_ahb.enable = 1;
    note($sformatf("out of reset, invalidation took %0d cycles", invalidation_cycles));
  endtask

  // Fill lines of several sets without checking outcomes one by one
  task automatic warm(int first_set, int sets, int tag, int tenant, bit write = 0);
    for (int s = 0; s < sets; s++) begin
      void'(send(make_line(first_set + s, tag), tenant, write));
    end
    drain();
  endtask

  // Random background traffic over a line pool
  bit traffic_stop = 0;
  int traffic_sent = 0;

  task automatic traffic(int count, int first_set, int sets, int tags, int write_percent);
    for (int i = 0; i < count && !traffic_stop; i++) begin
      int set = first_set + $urandom_range(sets - 1);
      int tag = 1 + $urandom_range(tags - 1);
      bit write = $urandom_range(99) < write_percent;
      while (u_xbar.queue.size() > 3 || !core_rst_n) begin
        @(posedge core_clk);
      end
      void'(send(make_line(set, tag), $urandom_range(TENANTS - 1), write, 1 + $urandom_range(14)));
      traffic_sent++;
      @(posedge core_clk);
    end
  endtask

  // Finish
  bit finishing = 0;

  task automatic finish_run();
    int errors;
    if (finishing) begin
      return;
    end
    finishing = 1;
    model.final_check();
    errors = bench_errors + model.errors + u_partition.errors + u_memory.errors + u_ahb.errors
             + l2_fault_pkg::watch_errors;
    note($sformatf("accepted %0d, hits %0d, served after fill %0d, fills %0d, evicts %0d, writebacks %0d",
                   model.count_accepted, model.count_hits, model.count_merged, model.count_fills,
                   model.count_evicts, model.count_writebacks));
    note($sformatf("errors: bench %0d model %0d partition %0d memory %0d ahb %0d", bench_errors, model.errors,
                   u_partition.errors, u_memory.errors, u_ahb.errors));
    if (l2_fault_pkg::watches_attached > 0) begin
      note($sformatf("boundary watch: %0d test_clk edges under WS_BYPASS or WS_MBIST, %0d changes",
                     l2_fault_pkg::watch_edges, l2_fault_pkg::watch_errors));
    end else begin
      note("boundary watch not attached: the design has no wrapper module here");
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  // Agent settings of each run, taken at the core reset
  task automatic configure(string name);
    u_partition.initial_credits = 16;
    u_partition.delay_min = 1;
    u_partition.delay_max = 4;
    u_memory.initial_credits = 8;
    u_memory.latency_min = 20;
    u_memory.latency_max = 60;
    u_memory.credit_delay_min = 2;
    u_memory.credit_delay_max = 6;
    case (name)
      "workload": begin
        u_partition.initial_credits = 31;
        u_partition.delay_min = 1;
        u_partition.delay_max = 3;
        u_memory.initial_credits = 24;
        u_memory.latency_min = 30;
        u_memory.latency_max = 80;
      end
      "qos": begin
        u_memory.initial_credits = 2;
        u_memory.credit_delay_min = 30;
        u_memory.credit_delay_max = 60;
      end
      "ordering": begin
        u_partition.initial_credits = 8;
        u_partition.delay_min = 1;
        u_partition.delay_max = 12;
      end
      "protocol": begin
        u_partition.initial_credits = 8;
      end
      "random": begin
        u_partition.initial_credits = 8 + $urandom_range(23);
        u_partition.delay_min = 1;
        u_partition.delay_max = 1 + $urandom_range(10);
        u_memory.initial_credits = 2 + $urandom_range(14);
        u_memory.latency_min = 10;
        u_memory.latency_max = 20 + $urandom_range(130);
        u_memory.credit_delay_min = 1;
        u_memory.credit_delay_max = 1 + $urandom_range(40);
      end
      default: begin
      end
    endcase
    note($sformatf("partition credits %0d, memory credits %0d, fill latency %0d to %0d",
                   u_partition.initial_credits, u_memory.initial_credits, u_memory.latency_min,
                   u_memory.latency_max));
  endtask

  task automatic expect_merged(int id, bit merged, string what);
    if (!model.results.exists(id)) begin
      fail($sformatf("%s: ID %0d not answered", what, id));
    end else if (model.results[id].merged != merged) begin
      fail($sformatf("%s: ID %0d %s, expected %s", what, id, merged ? "hit" : "was served after a fill",
                     merged ? "a miss" : "a hit"));
    end
  endtask

  task automatic wait_fill_requested(longint unsigned line, int limit = 1000);
    int waited = 0;
    while (!model.fill_requested(line)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no fill request for line %h after %0d cycles", line, limit));
        return;
      end
    end
  endtask

  task automatic wait_fill_returned(longint unsigned line, int limit = 1000);
    int waited = 0;
    forever begin
      foreach (model.entries[e]) begin
        if (model.entries[e].active && model.entries[e].line == line && model.entries[e].fill_returned) begin
          return;
        end
      end
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no fill return for line %h after %0d cycles", line, limit));
        return;
      end
    end
  endtask

  task automatic wait_grants(int tenant, int count, int limit);
    int waited = 0;
    while (model.grants[tenant] < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("tenant %0d has %0d grants after %0d cycles, expected %0d", tenant, model.grants[tenant],
                       limit, count));
        return;
      end
    end
  endtask

  // Serial misses, hits, victim choice and quotas
  task automatic test_basic();
    int id;
    longint latency;
    int owned;
    int writebacks;

    note("identification and status after reset");
    reg_check(REG_ID);
    reg_check(REG_CONFIG);
    check_status(1);

    note("sixteen misses fill set 5 in way order");
    for (int tag = 1; tag <= 16; tag++) begin
      serial(make_line(5, tag), 0, 0, id);
      expect_merged(id, 1, "first access to a line");
      if (model.results.exists(id) && model.results[id].way != tag - 1) begin
        fail($sformatf("miss %0d took way %0d, the lowest invalid way is %0d", tag, model.results[id].way,
                       tag - 1));
      end
    end

    note("uncontended read hit");
    serial(make_line(5, 3), 0, 0, id);
    expect_merged(id, 0, "read of a valid line");
    latency = model.results[id].cycle - 1 - model.results[id].accept_cycle;
    $display("FIGURE hit_latency_cycles %0d", latency);
    if (latency != 4) begin
      fail($sformatf("hit latency %0d cycles, the pipeline gives 4", latency));
    end

    note("write hits make lines dirty");
    serial(make_line(5, 2), 1, 1, id);
    serial(make_line(5, 9), 2, 1, id);
    serial(make_line(5, 14), 0, 1, id);

    note("replacement by the pseudo-LRU walk, with dirty victims and replaced tags");
    writebacks = model.count_writebacks;
    for (int tag = 17; tag <= 48; tag++) begin
      serial(make_line(5, tag), $urandom_range(3), $urandom_range(1), id);
      expect_merged(id, 1, "first access to a line");
      serial(make_line(5, 1 + $urandom_range(tag - 1)), $urandom_range(3), $urandom_range(1), id);
    end
    note($sformatf("%0d dirty victims written back in set 5", model.count_writebacks - writebacks));
    if (model.count_writebacks == writebacks) begin
      fail("no dirty victim in set 5");
    end

    covered("R7");

    note("way quota 2 for tenant 3 in set 9");
    reg_write(tenant_register(3, REG_WAY_QUOTA), 2);
    for (int tag = 1; tag <= 6; tag++) begin
      serial(make_line(9, tag), 3, tag[0], id);
      expect_merged(id, 1, "quota miss");
    end
    for (int tag = 10; tag <= 13; tag++) begin
      serial(make_line(9, tag), 4, 0, id);
      expect_merged(id, 1, "miss of a tenant without quota");
    end
    owned = 0;
    for (int w = 0; w < WAYS; w++) begin
      if (model.tag_valid[9][w] && model.way_owner[9][w] == 3) begin
        owned++;
      end
    end
    if (owned != 2) begin
      fail($sformatf("tenant 3 owns %0d ways of set 9 with quota 2", owned));
    end
    reg_write(tenant_register(3, REG_WAY_QUOTA), 16);

    note("write misses allocate dirty lines, later misses write them back");
    writebacks = model.count_writebacks;
    for (int tag = 1; tag <= 16; tag++) begin
      serial(make_line(11, tag), tag % 8, 1, id);
    end
    for (int tag = 17; tag <= 20; tag++) begin
      serial(make_line(11, tag), 0, 0, id);
    end
    if (model.count_writebacks - writebacks != 4) begin
      fail($sformatf("%0d writebacks for four dirty victims", model.count_writebacks - writebacks));
    end

    note("pipelined hits and misses over sets 12 to 19");
    for (int i = 0; i < 200; i++) begin
      void'(send(make_line(12 + $urandom_range(7), 1 + $urandom_range(20)), $urandom_range(7),
                 $urandom_range(3) == 0, 1 + $urandom_range(14)));
    end
    drain();
  endtask

  // Hit stream, tag-write stream and the all-miss power window
  longint last_command_ns = 0;

  always @(posedge core_clk) begin
    if (dp_cmd_valid) begin
      last_command_ns = longint'($realtime);
    end
  end

  task automatic stream_span(int first_id, int last_id, output longint span, output int hits);
    longint first_cycle = -1;
    longint last_cycle = -1;
    hits = 0;
    for (int id = first_id; id <= last_id; id++) begin
      if (model.results.exists(id)) begin
        if (first_cycle < 0 || model.results[id].cycle < first_cycle) begin
          first_cycle = model.results[id].cycle;
        end
        if (model.results[id].cycle > last_cycle) begin
          last_cycle = model.results[id].cycle;
        end
        if (!model.results[id].merged) begin
          hits++;
        end
      end
    end
    span = last_cycle - first_cycle + 1;
  endtask

  task automatic test_workload();
    int first_id;
    int last_id;
    longint span;
    int hits;
    int writes;
    int lookups;
    longint start_ns;
    int fills;

    note("warm 64 lines for the hit stream and 64 clean lines for the tag-write stream");
    warm(0, 64, 100, 0);
    warm(64, 64, 101, 1);

    note("back-to-back read hits");
    first_id = next_id;
    for (int i = 0; i < 256; i++) begin
      last_id = send(make_line(i % 64, 100), i % TENANTS, 0, 1 + (i % 15));
    end
    drain();
    stream_span(first_id, last_id, span, hits);
    $display("FIGURE hit_stream_lookups %0d", 256);
    $display("FIGURE hit_stream_cycles %0d", span);
    if (hits != 256 || span != 256) begin
      fail($sformatf("hit stream: %0d hits in %0d cycles, expected 256 in 256", hits, span));
    end

    note("read hits mixed with first writes to clean lines, one tag write each");
    first_id = next_id;
    writes = 0;
    lookups = 0;
    for (int i = 0; i <= 130; i++) begin
      if (i % 2 == 1 && i < 128) begin
        last_id = send(make_line(64 + i / 2, 101), 2, 1);
        writes++;
      end else begin
        last_id = send(make_line((i / 2) % 64, 100), 3, 0);
      end
      lookups++;
    end
    drain();
    stream_span(first_id, last_id, span, hits);
    $display("FIGURE tag_write_stream_lookups %0d", lookups);
    $display("FIGURE tag_write_stream_tag_writes %0d", writes);
    $display("FIGURE tag_write_stream_cycles %0d", span);
    if (hits != lookups || span != lookups + writes) begin
      fail($sformatf("tag-write stream: %0d hits in %0d cycles, expected %0d in %0d", hits, span, lookups,
                     lookups + writes));
    end

    covered("R8");

    note("all misses, every tenant saturated");
    fills = model.count_fills;
    start_ns = longint'($realtime);
    for (int i = 0; i < 1280; i++) begin
      void'(send(make_line(128 + (i * 7) % 48, 1000 + i), i % TENANTS, (i % 4) == 1, 1 + (i % 15)));
    end
    drain(60000);
    $display("FIGURE miss_window_start_ns %0d", start_ns);
    $display("FIGURE miss_window_end_ns %0d", last_command_ns);
    note($sformatf("%0d fills and %0d writebacks in the window", model.count_fills - fills,
                   model.count_writebacks));
    if (model.count_fills - fills != 1280) begin
      fail($sformatf("%0d fills for 1280 misses", model.count_fills - fills));
    end
  endtask

  // Merges, parking on full entries, the replay queue, fill checks and dirty evictions
  task automatic test_merges();
    longint unsigned line;
    int ids[$];
    int id;
    int first_id;
    int last_id;
    longint span;
    int hits;
    int writebacks;
    int evicts;

    note("warm sets 0 to 15");
    warm(0, 16, 1, 0);

    note("R1: two misses to one line one cycle apart while the tenant is held");
    reg_write(REG_TENANT_HOLD, 32'h08);
    line = make_line(40, 7);
    ids.delete();
    ids.push_back(send(line, 3, 0));
    ids.push_back(send(line, 3, 1));
    wait_core(300);
    if (model.fill_requested(line)) begin
      fail("held tenant was granted");
    end
    note("R1: a third miss to the same line hundreds of cycles later");
    ids.push_back(send(line, 5, 0));
    wait_core(300);
    ids.push_back(send(line, 3, 0));
    wait_core(20);
    reg_write(REG_TENANT_HOLD, 0);
    foreach (ids[i]) begin
      wait_answered(ids[i]);
      expect_merged(ids[i], 1, "miss to a pending line");
      if (model.results.exists(ids[i]) && model.results[ids[i]].slot != i) begin
        fail($sformatf("request %0d to a pending line took slot %0d", i, model.results[ids[i]].slot));
      end
    end
    serial(line, 0, 0, id);
    expect_merged(id, 0, "read after the fill");

    note("R1: two misses one cycle apart with tokens");
    line = make_line(41, 7);
    ids.delete();
    ids.push_back(send(line, 1, 0));
    ids.push_back(send(line, 2, 0));
    foreach (ids[i]) begin
      wait_answered(ids[i]);
      expect_merged(ids[i], 1, "miss to a pending line");
    end

    covered("R1");

    note("full target list: the fifth and sixth requests park until the entry is freed");
    u_memory.hold_fills = 1;
    line = make_line(42, 7);
    ids.delete();
    for (int i = 0; i < 6; i++) begin
      ids.push_back(send(line, i, i == 2));
    end
    wait_fill_requested(line);
    wait_core(100);
    if (model.answered(ids[0])) begin
      fail("request answered before its fill");
    end
    u_memory.release_line[line] = 1;
    foreach (ids[i]) begin
      wait_answered(ids[i]);
      expect_merged(ids[i], i < 4, "sixth request to one line");
    end

    note("R3: the replay queue fills while fills are held");
    ids.delete();
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 7; i++) begin
        ids.push_back(send(make_line(43 + l, 7), (l + i) % TENANTS, i == 3));
      end
    end
    for (int i = 0; i < 16; i++) begin
      ids.push_back(send(make_line(i, 1), 6, 0));
    end
    for (int i = 0; i < 5; i++) begin
      wait_core(60);
      check_status(0);
    end
    for (int l = 0; l < 4; l++) begin
      u_memory.release_line[make_line(43 + l, 7)] = 1;
      for (int i = 0; i < 4; i++) begin
        void'(send(make_line(43 + l, 7), i, 0));
        void'(send(make_line($urandom_range(15), 1), 7, 0));
      end
      wait_core(40);
      check_status(0);
    end
    u_memory.hold_fills = 0;
    u_memory.release_line.delete();
    drain();

    covered("R3");

    note("R4: over-merged line under another tenant's hit stream");
    u_memory.hold_fills = 1;
    line = make_line(47, 7);
    for (int i = 0; i < 7; i++) begin
      void'(send(line, 4, 0));
    end
    wait_fill_requested(line);
    wait_core(50);
    first_id = next_id;
    for (int i = 0; i < 128; i++) begin
      last_id = send(make_line(i % 16, 1), 6, 0);
    end
    wait_answered(last_id);
    stream_span(first_id, last_id, span, hits);
    note($sformatf("tenant 6 streamed %0d hits in %0d cycles beside a parked line", hits, span));
    if (hits != 128 || span != 128) begin
      fail($sformatf("hit stream beside parked operations: %0d hits in %0d cycles", hits, span));
    end
    u_memory.hold_fills = 0;
    drain();

    covered("R4");

    note("a request that parks on an entry freed in the same few cycles is still woken");
    for (int delay = 0; delay < 12; delay++) begin
      longint unsigned sweep_line = make_line(60, 20 + delay);
      int second;
      u_memory.hold_line[sweep_line] = 1;
      void'(send(sweep_line, 1, 0));
      wait_fill_requested(sweep_line);
      wait_core(20);
      u_memory.hold_line.delete(sweep_line);
      wait_fill_returned(sweep_line);
      wait_core(delay);
      second = send(sweep_line, 2, 0);
      wait_answered(second, 2000);
    end
    drain();

    note("fill return with a wrong check field is applied and counted");
    u_memory.bad_check_count = 1;
    serial(make_line(48, 7), 2, 0, id);
    expect_merged(id, 1, "miss with a bad check field");
    reg_check(REG_FILL_CHECK_ERRORS);

    note("fill return for an idle entry is dropped, counted and its credit returned");
    u_memory.bad_entry = 50;
    wait_core(60);
    if (u_memory.fill_credits != FILL_QUEUE_ENTRIES) begin
      fail($sformatf("memory side holds %0d fill credits after a dropped return", u_memory.fill_credits));
    end
    reg_check(REG_FILL_CHECK_ERRORS);

    note("dirty evictions from a full set");
    for (int tag = 1; tag <= 16; tag++) begin
      void'(send(make_line(49, tag), tag % TENANTS, 1));
    end
    drain();
    writebacks = model.count_writebacks;
    evicts = model.count_evicts;
    for (int tag = 17; tag <= 32; tag++) begin
      void'(send(make_line(49, tag), tag % TENANTS, 0));
    end
    drain();
    if (model.count_writebacks - writebacks != 16 || model.count_evicts - evicts != 16) begin
      fail($sformatf("%0d writebacks and %0d EVICTs for 16 dirty victims", model.count_writebacks - writebacks,
                     model.count_evicts - evicts));
    end

    note("merges, parks and evictions on a small line pool");
    traffic(800, 50, 2, 24, 40);
    drain();

    victim_walk();
  endtask

  // Wait for the crossbar to hand a request to the slice
  task automatic wait_accepted(int id, int limit = 200);
    int waited = 0;
    while (!model.requests.exists(id) && !model.results.exists(id)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("ID %0d not accepted after %0d cycles", id, limit));
        return;
      end
    end
  endtask

  // Check that a walk miss took its entry with a dirty victim, and give the victim line
  task automatic walk_entry(longint unsigned line, int entry, output longint unsigned victim, output bit passed);
    passed = 0;
    victim = 0;
    if (model.entry_of(line) != entry) begin
      fail($sformatf("victim walk: line %h took entry %0d, the walk expects entry %0d", line, model.entry_of(line),
                     entry));
    end else if (!model.entries[entry].dirty_victim) begin
      fail($sformatf("victim walk: the miss in entry %0d has a clean victim", entry));
    end else begin
      victim = model.entries[entry].victim_line;
      passed = 1;
    end
  endtask

  // Write the victim line of an entry whose writeback was sent, with the access's own fill held
  task automatic walk_access(int entry, longint unsigned victim, int tenant, inout int latency_max,
                             output int access, output bit passed);
    int requests = model.fill_request_count(victim);
    int waited = 0;
    passed = 0;
    u_memory.hold_line[victim] = 1;
    access = send(victim, tenant, 1);
    wait_accepted(access);
    while (model.fill_request_count(victim) == requests && waited <= VICTIM_ACCESS_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    if (model.fill_request_count(victim) == requests) begin
      fail($sformatf("victim walk: access to the victim line %h of entry %0d, whose writeback was sent, made no miss request within %0d cycles",
                     victim, entry, VICTIM_ACCESS_CYCLES));
    end else if (model.entries[entry].fill_returned) begin
      fail($sformatf("victim walk: the fill of entry %0d returned while it was held", entry));
    end else begin
      passed = 1;
      if (waited > latency_max) begin
        latency_max = waited;
      end
    end
  endtask

  // Walk a miss with a dirty victim up through the table entries
  // Entries are taken lowest first, so each released entry below the walk is taken again by a blocker miss
  // before the next access. From the MSHR limit on, the blockers are queued misses of held tenants.
  task automatic victim_walk();
    int walker = 0;
    int walk_set = 180;
    int issued = 0;
    int queued = 0;
    int tested = 0;
    int latency_max = 0;
    bit passed = 1;
    longint unsigned line;
    longint unsigned victim;
    longint unsigned previous_line;
    longint unsigned blocker;
    longint unsigned top_lines[2];
    longint unsigned top_victims[2];
    longint unsigned released_lines[$];
    int released_ids[$];
    int blocker_ids[$];
    longint unsigned blocker_lines[$];
    longint unsigned held[$];
    int previous_id;
    int id;
    int access;

    note("victim walk: every way of set 180 dirty, then a miss with a dirty victim in each table entry");
    for (int tag = 1; tag <= WAYS; tag++) begin
      void'(send(make_line(walk_set, tag), walker, 1));
    end
    drain();
    reg_write(REG_TENANT_HOLD, 32'hFE);

    line = make_line(walk_set, WAYS + 1);
    u_memory.hold_line[line] = 1;
    held.push_back(line);
    id = send(line, walker, 1);
    wait_fill_requested(line, 400);
    issued = 1;

    // Each access takes the entry above the one it tests, so the walk goes on from it, up to entry 47
    for (int k = 0; k < TABLE_ENTRIES - 2 && passed; k++) begin
      walk_entry(line, k, victim, passed);
      if (!passed) begin
        break;
      end

      // release the entry below and take it again with a blocker
      if (k > 0) begin
        u_memory.hold_line.delete(previous_line);
        wait_answered(previous_id, 1000);
        issued--;
        if (k < TABLE_ENTRIES - 3 && issued + 2 <= MSHR_ENTRIES) begin
          blocker = make_line(184 + issued, 40);
          u_memory.hold_line[blocker] = 1;
          held.push_back(blocker);
          blocker_lines.push_back(blocker);
          blocker_ids.push_back(send(blocker, walker, 0));
          wait_fill_requested(blocker, 400);
          if (model.entry_of(blocker) != k - 1) begin
            fail($sformatf("victim walk: blocker took entry %0d, expected %0d", model.entry_of(blocker), k - 1));
            passed = 0;
            break;
          end
          issued++;
        end else if (k < TABLE_ENTRIES - 3) begin
          // A queued blocker shows nothing at the ports, so give it time to pass L3.
          wait_accepted(send(make_line(220 + queued, 40), 1 + queued / QUEUED_PER_TENANT, 0));
          wait_core(8);
          queued++;
        end
      end
      wait_core(4);

      held.push_back(victim);
      walk_access(k, victim, walker, latency_max, access, passed);
      if (!passed) begin
        break;
      end
      tested++;
      issued++;
      previous_line = line;
      previous_id = id;
      line = victim;
      id = access;
    end

    // The table is full to entry 47, so two more misses of the walker queue in entries 48 and 49.
    // Releasing the top two fills and two blockers lets both be granted and leaves MSHRs for their accesses.
    if (passed) begin
      note("victim walk: two queued misses take entries 48 and 49");
      for (int i = 0; i < 2; i++) begin
        top_lines[i] = make_line(walk_set, WAYS + 2 + i);
        u_memory.hold_line[top_lines[i]] = 1;
        held.push_back(top_lines[i]);
        wait_accepted(send(top_lines[i], walker, 1));
      end
      wait_core(8);
      released_lines = '{line, previous_line, blocker_lines[0], blocker_lines[1]};
      released_ids = '{id, previous_id, blocker_ids[0], blocker_ids[1]};
      foreach (released_lines[i]) begin
        u_memory.hold_line.delete(released_lines[i]);
      end
      wait_all_answered(released_ids, 1000);
      for (int i = 0; i < 2 && passed; i++) begin
        wait_fill_requested(top_lines[i], 400);
        walk_entry(top_lines[i], TABLE_ENTRIES - 2 + i, top_victims[i], passed);
      end
      for (int i = 0; i < 2 && passed; i++) begin
        held.push_back(top_victims[i]);
        walk_access(TABLE_ENTRIES - 2 + i, top_victims[i], walker, latency_max, access, passed);
        tested += passed;
      end
    end
    note($sformatf("victim walk: %0d of %0d entries passed, miss requests at most %0d cycles after the access, %0d blockers queued",
                   tested, TABLE_ENTRIES, latency_max, queued));

    foreach (held[i]) begin
      u_memory.hold_line.delete(held[i]);
    end
    reg_write(REG_TENANT_HOLD, 0);
    drain();
  endtask

  // Cycle of a tenant's latest fill request for a line, or -1
  function automatic longint grant_cycle_of(int tenant, longint unsigned line);
    longint found = -1;
    foreach (model.grant_lines[tenant][i]) begin
      if (model.grant_lines[tenant][i] == line) begin
        found = model.grant_cycles[tenant][i];
      end
    end
    return found;
  endfunction

  // Spend tenant 4's writeback token with two dirty misses; the second is granted at a token of rate 1
  task automatic spend_writeback_tokens(longint unsigned first, longint unsigned second, output longint spent);
    int ids[$];
    ids.push_back(send(first, 4, 0));
    ids.push_back(send(second, 4, 0));
    wait_fill_requested(second, 600);
    spent = grant_cycle_of(4, second);
    if (model.entry_of(second) < 0 || !model.entries[model.entry_of(second)].dirty_victim) begin
      fail($sformatf("grant of line %h had no dirty victim, so it spent no writeback token", second));
    end
  endtask

  // Token buckets, credits, quotas and reserves
  task automatic test_qos();
    longint unsigned line;
    longint unsigned line_a;
    int ids[$];
    int id;
    int a;
    int b;
    int w;
    int r;
    int x;
    int writebacks;
    int gap;
    int count;
    int parked;
    longint spent;

    note("R5: dirty victims with two memory credits returned slowly");
    for (int s = 80; s <= 81; s++) begin
      for (int tag = 1; tag <= 16; tag++) begin
        void'(send(make_line(s, tag), tag % TENANTS, 1));
      end
    end
    drain();
    writebacks = model.count_writebacks;
    for (int tag = 17; tag <= 32; tag++) begin
      void'(send(make_line(80, tag), tag % TENANTS, tag[0]));
      void'(send(make_line(82 + tag % 4, tag), (tag + 3) % TENANTS, 0));
      void'(send(make_line(81, tag), (tag + 5) % TENANTS, 0));
    end
    drain();
    note($sformatf("%0d dirty grants with two memory credits", model.count_writebacks - writebacks));
    if (model.count_writebacks - writebacks != 32) begin
      fail($sformatf("%0d writebacks for 32 dirty victims", model.count_writebacks - writebacks));
    end

    covered("R5");

    // Leave a tenant's fill bucket at most one token before a core reset, then set rate 1 in the first access that
    // the reset allows. Its tokens must be the full reset burst, not what the reset rate has refilled since the
    // release, so 400 cycles give 16 grants and at most two more from rate 1. Each tenant takes a reset of its own,
    // tenant 2 last, whose waiting misses feed the rate steps below.
    note("core resets give the memory side sixteen credits, each after emptying one tenant's fill bucket");
    u_memory.initial_credits = 16;
    u_memory.credit_delay_min = 2;
    u_memory.credit_delay_max = 6;
    for (int i = 0; i < TENANTS; i++) begin
      int tenant = (i + 3) % TENANTS;
      reg_write(tenant_register(tenant, REG_FILL_BUCKET), 16'h0101);
      #(core_period * 0.37);
      core_rst_n = 1'b0;
      wait_core(8);
      #(core_period * 0.41);
      core_rst_n = 1'b1;

      // Wait so that the write's address phase comes at or after the third fabric edge after the rise, from which the
      // slave serves it
      wait_core(2);
      repeat (2) @(posedge fabric_clk);
      reg_write(tenant_register(tenant, REG_FILL_BUCKET), 16'h1001);
      wait_ready();

      note($sformatf("fill bucket of tenant %0d with rate 1, written during the invalidation, grants its reset burst",
                     tenant));
      for (int j = 0; j < 20; j++) begin
        void'(send(make_line(100 + j, 1), tenant, 0));
      end
      wait_core(400);
      note($sformatf("tenant %0d: %0d grants in 400 cycles", tenant, model.grants[tenant]));
      if (model.grants[tenant] < 16 || model.grants[tenant] > 18) begin
        fail($sformatf("tenant %0d had %0d grants in 400 cycles from a full bucket of 16 with rate 1", tenant,
                       model.grants[tenant]));
      end
      if (tenant != 2) begin
        reg_write(tenant_register(tenant, REG_FILL_BUCKET), 16'h10FF);
        drain();
      end
    end

    // Skip the first gap after the write, which a token of rate 1 may still shorten
    note("rate 16 gives one token every 16 cycles");
    reg_write(tenant_register(2, REG_FILL_BUCKET), 16'h1010);
    count = model.grants[2];
    for (int j = 0; j < 4; j++) begin
      void'(send(make_line(100 + j, 2), 2, 0));
    end
    wait_grants(2, 24, 600);
    for (int i = count + 2; i < model.grant_cycles[2].size(); i++) begin
      gap = int'(model.grant_cycles[2][i] - model.grant_cycles[2][i - 1]);
      if (gap < 14 || gap > 18) begin
        fail($sformatf("grants %0d and %0d of tenant 2 are %0d cycles apart at rate 16", i - 1, i, gap));
      end
    end
    drain();

    note("burst 2 caps the tokens");
    reg_write(tenant_register(2, REG_FILL_BUCKET), 16'h0208);
    wait_core(600);
    count = model.grants[2];
    for (int i = 0; i < 5; i++) begin
      void'(send(make_line(120 + i, 1), 2, 0));
    end
    wait_grants(2, count + 5, 600);
    gap = int'(model.grant_cycles[2][count + 1] - model.grant_cycles[2][count]);
    if (gap > 4) begin
      fail($sformatf("two stored tokens gave grants %0d cycles apart", gap));
    end

    // The third grant waits for the accumulator's next carry, whose phase is free
    for (int i = count + 3; i < count + 5; i++) begin
      gap = int'(model.grant_cycles[2][i] - model.grant_cycles[2][i - 1]);
      if (gap < 30 || gap > 34) begin
        fail($sformatf("grants %0d and %0d after the bucket emptied are %0d cycles apart with burst 2 and rate 8",
                       i - count, i - count + 1, gap));
      end
    end
    reg_write(tenant_register(2, REG_FILL_BUCKET), 16'h10FF);
    drain();

    // Rate 1 and burst 1 give one writeback token every 256 cycles, so a dirty grant waits that long after the last
    note("writeback bucket holds dirty grants");
    for (int tag = 1; tag <= 16; tag++) begin
      void'(send(make_line(90, tag), 4, 1));
    end
    drain();
    reg_write(tenant_register(4, REG_WB_BUCKET), 16'h0101);
    spend_writeback_tokens(make_line(90, 51), make_line(90, 52), spent);
    writebacks = model.count_writebacks;
    line = make_line(90, 50);
    a = send(line, 4, 0);
    b = send(make_line(91, 50), 5, 0);
    wait_answered(b);
    wait_answered(a, 800);
    gap = int'(grant_cycle_of(4, line) - spent);
    note($sformatf("dirty grant %0d cycles after the last writeback token", gap));
    if (gap < 250 || gap > 262) begin
      fail($sformatf("dirty grant %0d cycles after the last writeback token at rate 1, expected 256", gap));
    end
    if (model.count_writebacks != writebacks + 1) begin
      fail("dirty grant gave no writeback after the token returned");
    end
    reg_write(tenant_register(4, REG_WB_BUCKET), 16'h10FF);
    drain();

    // Each step starts right after a dirty grant has taken the last writeback token of rate 1
    note("the oldest queued entry of a tenant decides, clean or dirty");
    for (int tag = 1; tag <= 16; tag++) begin
      void'(send(make_line(95, tag), 4, 1));
      void'(send(make_line(96, tag), 4, 1));
    end
    drain();
    reg_write(tenant_register(4, REG_WB_BUCKET), 16'h0101);
    spend_writeback_tokens(make_line(95, 61), make_line(96, 61), spent);
    line_a = make_line(93, 60);
    a = send(line_a, 4, 0);
    wait_core(20);
    line = make_line(95, 60);
    b = send(line, 4, 0);
    wait_answered(a);
    wait_fill_requested(line, 600);
    gap = int'(grant_cycle_of(4, line) - spent);
    note($sformatf("clean oldest entry granted %0d cycles and dirty one %0d cycles after the last writeback token",
                   grant_cycle_of(4, line_a) - spent, gap));
    if (gap < 250) begin
      fail($sformatf("dirty grant without a writeback token, behind a clean one: %0d cycles after the last token", gap));
    end
    if (grant_cycle_of(4, line_a) - spent >= 250) begin
      fail("clean oldest entry waited for the writeback token of a younger dirty one");
    end
    spent = grant_cycle_of(4, line);
    wait_answered(b);
    line = make_line(96, 60);
    b = send(line, 4, 0);
    wait_core(20);
    line_a = make_line(94, 60);
    a = send(line_a, 4, 0);
    wait_answered(b, 800);
    wait_answered(a, 800);
    gap = int'(grant_cycle_of(4, line) - spent);
    x = int'(grant_cycle_of(4, line_a) - spent);
    note($sformatf("dirty oldest entry granted %0d cycles and clean one %0d cycles after the last writeback token",
                   gap, x));
    if (gap < 250 || x < 250) begin
      fail($sformatf("grants behind a dirty oldest entry without a writeback token: dirty %0d clean %0d cycles after the last token",
                     gap, x));
    end
    reg_write(tenant_register(4, REG_WB_BUCKET), 16'h10FF);
    drain();

    note("S3: quota 1 and the tenant's only way pending");
    reg_write(tenant_register(5, REG_WAY_QUOTA), 1);
    u_memory.hold_fills = 1;
    line_a = make_line(70, 1);
    a = send(line_a, 5, 0);
    wait_fill_requested(line_a);
    line = make_line(70, 2);
    b = send(line, 5, 0);
    wait_core(200);
    if (model.fill_requested(line)) begin
      fail("quota-1 miss granted while its only way is pending");
    end
    u_memory.release_line[line_a] = 1;
    u_memory.release_line[line] = 1;
    wait_answered(a);
    wait_answered(b);
    if (model.results.exists(a) && model.results.exists(b) && model.results[a].way != model.results[b].way) begin
      fail($sformatf("quota-1 miss took way %0d, its own way is %0d", model.results[b].way,
                     model.results[a].way));
    end

    note("S3: all sixteen ways of a set pending");
    reg_write(tenant_register(5, REG_WAY_QUOTA), 16);
    ids.delete();
    for (int tag = 1; tag <= 16; tag++) begin
      ids.push_back(send(make_line(71, tag), tag % TENANTS, 0));
    end
    for (int tag = 1; tag <= 16; tag++) begin
      wait_fill_requested(make_line(71, tag));
    end
    line = make_line(71, 17);
    x = send(line, 6, 0);
    wait_core(200);
    if (model.fill_requested(line)) begin
      fail("miss granted while every way of its set is pending");
    end
    u_memory.release_line[make_line(71, 5)] = 1;
    wait_fill_requested(line, 500);
    wait_answered(ids[4]);
    u_memory.hold_fills = 0;
    u_memory.release_line.delete();
    wait_answered(x);
    if (model.results.exists(x) && model.results.exists(ids[4])
        && model.results[x].way != model.results[ids[4]].way) begin
      fail($sformatf("woken miss took way %0d, the freed way is %0d", model.results[x].way,
                     model.results[ids[4]].way));
    end
    drain();

    note("S3: quota 1 beside valid ways of another tenant");
    reg_write(tenant_register(5, REG_WAY_QUOTA), 1);
    for (int tag = 1; tag <= 4; tag++) begin
      serial(make_line(76, tag), 0, 0, x);
    end
    serial(make_line(76, 10), 5, 0, a);
    serial(make_line(76, 11), 5, 0, b);
    if (model.results.exists(a) && model.results.exists(b)
        && (model.results[a].way != 4 || model.results[b].way != 4)) begin
      fail($sformatf("quota-1 misses took ways %0d and %0d, expected the lowest invalid way 4 twice",
                     model.results[a].way, model.results[b].way));
    end

    // Hold the fill returns of C and A behind spent partition credits. When the credits come back, the
    // free of C wakes B while A's way is still held, and B then waits behind the FILL and four targets of A.
    // B reaches L1 right behind A's last target, so it parks again at L3 in the cycle after A's free and
    // only the three-cycle event history can wake it. Blockers that park first put B in each replay entry.
    note("a woken quota-1 miss that parks again while its only way is freed is still woken");
    for (int entry = 0; entry < REPLAY_ENTRIES; entry++) begin
      int blockers[$];
      int set = 241 + entry;

      // fill two ways of the set
      line_a = make_line(set, 1);
      line = make_line(set, 2);
      u_memory.hold_line[line] = 1;
      u_memory.hold_line[line_a] = 1;
      x = send(line, 0, 0);
      wait_fill_requested(line);
      a = send(line_a, 5, 0);
      wait_fill_requested(line_a);
      for (int i = 1; i <= 3; i++) begin
        void'(send(line_a, i, 0));
      end

      // park blockers of a held tenant in the lower replay entries
      reg_write(REG_TENANT_HOLD, 32'h40);
      for (int i = 0; i < QUEUED_PER_TENANT + entry; i++) begin
        blockers.push_back(send(make_line(250 + i % 4, 10 * entry + i + 1), 6, 0));
      end
      wait_core(100);
      check_status_exact(2, QUEUED_PER_TENANT, entry, $sformatf("replay entry %0d: blockers parked", entry));

      // park B in the next entry, then let the blockers go
      b = send(make_line(set, 3), 5, 0);
      wait_core(60);
      check_status_exact(2, QUEUED_PER_TENANT, entry + 1, $sformatf("replay entry %0d: B parked", entry));
      reg_write(REG_TENANT_HOLD, 0);
      foreach (blockers[i]) begin
        wait_answered(blockers[i]);
      end
      wait_core(60);
      check_status_exact(2, 0, 1, $sformatf("replay entry %0d: B alone parked", entry));

      // spend the partition credits, then return both fills
      u_partition.hold = 1;
      count = u_partition.dut_credits;
      for (int i = 0; i < count; i++) begin
        void'(send(make_line(76, 1 + i % 4), 0, 0));
      end
      wait_credits_spent();
      u_memory.hold_line.delete(line);
      wait_fill_returned(line);
      u_memory.hold_line.delete(line_a);
      wait_fill_returned(line_a);
      wait_core(10);
      if (model.answered(x) || model.answered(a) || model.answered(b)) begin
        fail("a command left without a partition credit");
      end

      // B must be served in A's way once A is freed
      u_partition.hold = 0;
      wait_answered(b, 2000);
      if (model.results.exists(a) && model.results.exists(b) && model.results[a].way != model.results[b].way) begin
        fail($sformatf("replay entry %0d: quota-1 miss took way %0d, its own way is %0d", entry,
                       model.results[b].way, model.results[a].way));
      end
      drain();
    end

    note("quota 2 in a set where four other tenants own twelve ways");
    reg_write(tenant_register(5, REG_WAY_QUOTA), 2);
    for (int tag = 1; tag <= 12; tag++) begin
      serial(make_line(77, tag), tag % 4, 0, x);
    end
    ids.delete();
    for (int tag = 20; tag <= 23; tag++) begin
      serial(make_line(77, tag), 5, 0, x);
      ids.push_back(x);
    end
    count = 0;
    for (int w = 0; w < WAYS; w++) begin
      if (model.tag_valid[77][w] && model.way_owner[77][w] == 5) begin
        count++;
      end
    end
    if (count != 2) begin
      fail($sformatf("tenant 5 owns %0d ways of set 77 with quota 2", count));
    end
    foreach (ids[i]) begin
      if (model.results.exists(ids[i]) && (model.results[ids[i]].way < 12)) begin
        fail($sformatf("miss %0d of tenant 5 with quota 2 replaced way %0d of another tenant", i,
                       model.results[ids[i]].way));
      end
    end
    note($sformatf("%0d grants checked against the way quota so far", model.count_quota_checks));
    reg_write(tenant_register(5, REG_WAY_QUOTA), 16);

    covered("S3");

    note("every table entry in use, with dirty victims and fills held");
    for (int s = 0; s < 4; s++) begin
      for (int tag = 1; tag <= 16; tag++) begin
        void'(send(make_line(230 + s, tag), tag % TENANTS, 1));
      end
    end
    drain();
    u_memory.hold_fills = 1;
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      void'(send(make_line(230 + i % 4, 100 + i), i % TENANTS, 0));
    end
    wait_core(800);
    begin
      logic [31:0] data;
      bit error;
      reg_read(REG_STATUS, data, error);
      note($sformatf("every entry in use: STATUS 0x%08h", data));
      if (data[13:8] != 6'(MSHR_ENTRIES) || u_memory.fills_outstanding() != MSHR_ENTRIES) begin
        fail($sformatf("%0d MSHRs in STATUS and %0d fill requests with %0d misses waiting", data[13:8],
                       u_memory.fills_outstanding(), TABLE_ENTRIES));
      end
    end
    u_memory.hold_fills = 0;
    drain();

    // Let the dirty bit of a queued entry sit through idle cycles before its grant, then a clean one
    note("a queued entry keeps its victim's dirty bit until the grant");
    for (int tag = 1; tag <= 16; tag++) begin
      void'(send(make_line(235, tag), 6, 1));
    end
    drain();
    for (int dirty = 1; dirty >= 0; dirty--) begin
      u_memory.hold_fills = 1;
      for (int i = 0; i < 14; i++) begin
        void'(send(make_line(200 + i, 300 + dirty), i % TENANTS, 0));
      end
      wait_core(200);
      reg_write(REG_TENANT_HOLD, 32'h40);
      line = make_line(dirty ? 235 : 236, 400);
      a = send(line, 6, 0);
      wait_core(200);
      writebacks = model.count_writebacks;
      reg_write(REG_TENANT_HOLD, 0);
      wait_fill_requested(line);
      if (model.count_writebacks - writebacks != dirty) begin
        fail($sformatf("%0d writebacks for a grant whose victim was %s", model.count_writebacks - writebacks,
                       dirty ? "dirty" : "clean"));
      end
      u_memory.hold_fills = 0;
      drain();
    end

    note("S4: a woken replay that parks again keeps its place");
    reg_write(REG_TENANT_HOLD, 32'h02);
    void'(send(make_line(72, 1), 1, 0));
    void'(send(make_line(73, 1), 1, 0));
    void'(send(make_line(74, 1), 1, 0));
    line = make_line(75, 1);
    w = send(line, 1, 1);
    r = send(line, 7, 0);
    wait_core(200);
    if (model.answered(w) || model.answered(r)) begin
      fail("request answered while its tenant is held");
    end
    reg_write(tenant_register(1, REG_FILL_BUCKET), 16'h0110);
    reg_write(REG_TENANT_HOLD, 0);
    wait_answered(w, 3000);
    wait_answered(r, 3000);
    if (model.results.exists(w) && model.results.exists(r) && model.results[r].cycle <= model.results[w].cycle) begin
      fail("read left before the older write to its line");
    end
    reg_write(tenant_register(1, REG_FILL_BUCKET), 16'h10FF);
    drain();

    covered("S4");

    note("MSHR reserve: a borrowing tenant leaves the reserve of another free");
    u_memory.hold_fills = 1;
    reg_write(tenant_register(3, REG_MSHR_RESERVE), 10);
    for (int i = 0; i < MSHR_ENTRIES - 1; i++) begin
      void'(send(make_line(140 + i, 2), 0, 0));
    end
    wait_core(600);
    if (u_memory.tenant_fills_outstanding(0) != MSHR_ENTRIES - 10) begin
      fail($sformatf("tenant 0 holds %0d MSHRs beside a reserve of 10", u_memory.tenant_fills_outstanding(0)));
    end
    parked = (MSHR_ENTRIES - 1) - (MSHR_ENTRIES - 10) - QUEUED_PER_TENANT;
    check_status_exact(MSHR_ENTRIES - 10, QUEUED_PER_TENANT, parked, "tenant 0 borrowing");
    for (int i = 0; i < 5; i++) begin
      void'(send(make_line(180 + i, 2), 3, 0));
    end
    wait_core(300);
    check_status_exact(MSHR_ENTRIES - 10 + 5, QUEUED_PER_TENANT, parked, "tenant 3 within its reserve");
    if (u_memory.tenant_fills_outstanding(3) != 5) begin
      fail($sformatf("tenant 3 holds %0d MSHRs of its reserve, expected 5", u_memory.tenant_fills_outstanding(3)));
    end

    note("S5: raise a reserve during traffic");
    fork
      traffic(300, 190, 40, 6, 20);
      begin
        wait_core(100);
        reg_write(tenant_register(5, REG_MSHR_RESERVE), 4);
        check_status(0);
        wait_core(200);
        u_memory.hold_fills = 0;
        for (int i = 0; i < 8; i++) begin
          wait_core(50);
          check_status(0);
        end
        // Leave six MSHRs that no reserve holds, or tenants without a reserve can never borrow
        reg_write(tenant_register(6, REG_MSHR_RESERVE), MSHR_ENTRIES - 20);
        for (int i = 0; i < 8; i++) begin
          wait_core(50);
          check_status(0);
        end
      end
    join
    drain();
    note($sformatf("at most %0d fill requests were outstanding", u_memory.peak_fills));
    covered("S5");
  endtask

  // Tenant grant hold
  function automatic int held_outstanding(int tenant);
    int count = 0;
    foreach (model.requests[id]) begin
      if (model.requests[id].tenant == tenant) begin
        count++;
      end
    end
    return count;
  endfunction

  // Send random traffic of the tenants outside skip
  task automatic traffic_except(int count, int first_set, int sets, int tags, int write_percent, bit [7:0] skip);
    for (int i = 0; i < count && !traffic_stop; i++) begin
      int set = first_set + $urandom_range(sets - 1);
      int tag = 1 + $urandom_range(tags - 1);
      int tenant = $urandom_range(TENANTS - 1);
      bit write = $urandom_range(99) < write_percent;
      while (skip[tenant]) begin
        tenant = (tenant + 1) % TENANTS;
      end
      while (u_xbar.queue.size() > 3 || !core_rst_n) begin
        @(posedge core_clk);
      end
      void'(send(make_line(set, tag), tenant, write, 1 + $urandom_range(14)));
      traffic_sent++;
      @(posedge core_clk);
    end
  endtask

  // Count a tenant's grants at the east port after a given time
  function automatic int grants_after(int tenant, realtime after);
    int count = 0;
    foreach (model.grant_times[tenant][i]) begin
      if (model.grant_times[tenant][i] > after) begin
        count++;
      end
    end
    return count;
  endfunction

  // Compare a tenant's fill requests from grant number first on with the lines in queue order
  task automatic expect_grant_order(int tenant, int first, longint unsigned lines[$], string what);
    for (int i = 0; i < lines.size(); i++) begin
      if (first + i >= model.grant_lines[tenant].size()) begin
        fail($sformatf("%s: tenant %0d has %0d grants, line %h not granted", what, tenant,
                       model.grant_lines[tenant].size() - first, lines[i]));
        return;
      end
      if (model.grant_lines[tenant][first + i] != lines[i]) begin
        fail($sformatf("%s: grant %0d of tenant %0d after the clear is line %h, queue order gives %h", what, i,
                       tenant, model.grant_lines[tenant][first + i], lines[i]));
        return;
      end
    end
  endtask

  // Check that no request is admitted while others wait at the crossbar
  task automatic expect_no_admission(int cycles, string what);
    int accepted = model.count_accepted;
    int ready_cycles = 0;
    if (u_xbar.idle()) begin
      fail($sformatf("%s: no request waits at the crossbar", what));
    end
    repeat (cycles) begin
      @(posedge core_clk);
      if (xbar_req_ready) begin
        ready_cycles++;
      end
    end
    note($sformatf("%s: %0d requests accepted and xbar_req_ready high in %0d of %0d cycles", what,
                   model.count_accepted - accepted, ready_cycles, cycles));
    if (model.count_accepted != accepted || ready_cycles != 0) begin
      fail($sformatf("%s: %0d requests admitted, xbar_req_ready high in %0d cycles", what,
                     model.count_accepted - accepted, ready_cycles));
    end
  endtask

  task automatic expect_waiting(int ids[$], string what);
    foreach (ids[i]) begin
      if (model.answered(ids[i])) begin
        fail($sformatf("%s: ID %0d answered", what, ids[i]));
      end
    end
  endtask

  task automatic wait_all_answered(int ids[$], int limit = 4000);
    foreach (ids[i]) begin
      wait_answered(ids[i], limit);
    end
  endtask

  // Hold one tenant under mixed traffic of all eight tenants
  task automatic hold_mixed();
    int held = 5;
    longint unsigned line_m = make_line(40, 1);
    longint unsigned held_lines[$];
    int held_ids[$];
    int work_ids[$];
    int m;
    int first_grant;
    int gap;
    realtime clear_okay;

    note("hold: tenant 5 held under mixed traffic of all eight tenants");
    warm(0, 32, 1, 0);
    reg_write(tenant_register(held, REG_FILL_BUCKET), 16'h0208);

    // grant one miss with its fill held, then spend the bucket's two tokens
    u_memory.hold_line[line_m] = 1;
    m = send(line_m, held, 0);
    wait_fill_requested(line_m);
    void'(send(make_line(41, 1), held, 0));
    void'(send(make_line(42, 1), held, 0));
    wait_fill_requested(make_line(42, 1), 200);
    reg_write(REG_TENANT_HOLD, 32'h1 << held);
    first_grant = model.grants[held];

    // queue two misses and park two more
    for (int i = 0; i < 4; i++) begin
      held_lines.push_back(make_line(43 + i, 1));
      held_ids.push_back(send(held_lines[i], held, 0));
      wait_core(3);
    end

    // send hits, write hits and merges into the entry granted before the hold
    for (int i = 0; i < 8; i++) begin
      work_ids.push_back(send(make_line(i, 1), held, i % 3 == 0));
    end
    work_ids.push_back(send(line_m, held, 0));
    work_ids.push_back(send(line_m, 2, 1));
    work_ids.push_back(send(line_m, held, 0));
    fork
      traffic_except(500, 50, 40, 6, 30, 8'h1 << held);
      begin
        wait_core(150);
        u_memory.hold_line.delete(line_m);
      end
    join
    wait_all_answered(work_ids);
    wait_answered(m);

    // wait for every other request while the hold stands
    begin
      int waited = 0;
      while (model.outstanding() > held_ids.size() && waited < 10000) begin
        @(posedge core_clk);
        waited++;
      end
    end
    wait_core(100);
    if (model.outstanding() != held_ids.size() || held_outstanding(held) != held_ids.size()) begin
      fail($sformatf("hold: %0d requests outstanding, %0d of the held tenant, expected only its %0d misses",
                     model.outstanding(), held_outstanding(held), held_ids.size()));
    end
    expect_waiting(held_ids, "hold: held tenant's misses");
    if (model.grants[held] != first_grant) begin
      fail($sformatf("hold: tenant %0d had %0d grants while held", held, model.grants[held] - first_grant));
    end
    check_status_exact(0, QUEUED_PER_TENANT, held_ids.size() - QUEUED_PER_TENANT, "hold: held tenant alone");
    reg_check(REG_TENANT_HOLD);

    // The bucket refilled to its burst of 2 during the hold, so the two queued misses must go out together.
    note("hold: clear, the queued misses go out in queue order");
    reg_write(REG_TENANT_HOLD, 0);
    clear_okay = u_ahb.last_done_time;
    wait_all_answered(held_ids);
    expect_grant_order(held, first_grant, held_lines, "hold");
    if (model.grant_times[held].size() >= first_grant + 2) begin
      gap = int'(model.grant_cycles[held][first_grant + 1] - model.grant_cycles[held][first_grant]);
      note($sformatf("hold: first grant %0.1f ns after the clear's OKAY, second %0d cycles later",
                     model.grant_times[held][first_grant] - clear_okay, gap));
      if (model.grant_times[held][first_grant] > clear_okay + HOLD_GRACE_CYCLES * core_period) begin
        fail($sformatf("hold: first grant after the clear came %0.1f ns after its OKAY",
                       model.grant_times[held][first_grant] - clear_okay));
      end
      if (gap > 4) begin
        fail($sformatf("hold: two tokens refilled during the hold gave grants %0d cycles apart", gap));
      end
    end
    reg_write(tenant_register(held, REG_FILL_BUCKET), 16'h10FF);
    drain();

    // hold two tenants and clear them one at a time
    note("hold: tenants 1 and 6 held, then cleared one at a time");
    held_ids.delete();
    held_lines.delete();
    reg_write(REG_TENANT_HOLD, 32'h42);
    first_grant = model.grants[1] + model.grants[6];
    for (int i = 0; i < 2; i++) begin
      held_lines.push_back(make_line(43 + i, 2));
      held_ids.push_back(send(held_lines[i], 1, 0));
      held_ids.push_back(send(make_line(45 + i, 2), 6, 1));
    end
    traffic_except(300, 50, 40, 6, 30, 8'h42);
    begin
      int waited = 0;
      while (model.outstanding() > held_ids.size() && waited < 10000) begin
        @(posedge core_clk);
        waited++;
      end
    end
    wait_core(100);
    expect_waiting(held_ids, "hold of two tenants");
    if (model.grants[1] + model.grants[6] != first_grant) begin
      fail("hold of two tenants: a held tenant was granted");
    end
    first_grant = model.grants[1];
    reg_write(REG_TENANT_HOLD, 32'h40);
    wait_answered(held_ids[0]);
    wait_answered(held_ids[2]);
    expect_grant_order(1, first_grant, held_lines, "hold of two tenants");
    wait_core(200);
    if (model.answered(held_ids[1]) || model.answered(held_ids[3])) begin
      fail("hold of two tenants: tenant 6 granted after only tenant 1 was cleared");
    end
    reg_check(REG_TENANT_HOLD);
    reg_write(REG_TENANT_HOLD, 0);
    wait_all_answered(held_ids);
    drain();
  endtask

  // Stall on the held tenant's own misses
  task automatic hold_stall_own();
    int held = 3;
    longint unsigned lines[$];
    longint unsigned queued_lines[$];
    int ids[$];
    int others[$];
    int first_grant;

    note("hold stall: tenant 3's own misses fill its queue and then the replay queue");
    reg_write(REG_TENANT_HOLD, 32'h1 << held);
    first_grant = model.grants[held];
    for (int i = 0; i < 14; i++) begin
      lines.push_back(make_line(100 + i, 1));
      ids.push_back(send(lines[i], held, i % 4 == 1));
    end
    wait_core(200);
    check_status_exact(0, QUEUED_PER_TENANT, REPLAY_ENTRIES, "hold stall: queue and replay queue full");

    // queue requests of the other tenants at the crossbar
    for (int i = 0; i < 6; i++) begin
      others.push_back(send(make_line(i, 1), (held + 1 + i) % TENANTS, i % 2));
    end
    others.push_back(send(make_line(120, 1), 0, 0));
    expect_no_admission(400, "hold stall, own misses");
    expect_waiting(ids, "hold stall, own misses");
    expect_waiting(others, "hold stall, own misses");
    check_status_exact(0, QUEUED_PER_TENANT, REPLAY_ENTRIES, "hold stall: still stalled");
    reg_check(REG_TENANT_HOLD);

    note("hold stall: clear, the slice recovers");
    reg_write(REG_TENANT_HOLD, 0);
    wait_all_answered(ids);
    wait_all_answered(others);
    for (int i = 0; i < QUEUED_PER_TENANT; i++) begin
      queued_lines.push_back(lines[i]);
    end
    expect_grant_order(held, first_grant, queued_lines, "hold stall, queued misses");
    if (model.grants[held] - first_grant != lines.size()) begin
      fail($sformatf("hold stall: %0d grants for %0d misses of tenant %0d", model.grants[held] - first_grant,
                     lines.size(), held));
    end
    drain();
    check_status(1);
  endtask

  // Stall on the dirty victim line of a held tenant's queued miss
  task automatic hold_stall_victim();
    int held = 4;
    longint unsigned line_v = make_line(150, 1);
    longint unsigned line_n = make_line(150, 2);
    int id;
    int n;
    int first;
    int merged;
    int victims[$];
    int others[$];
    int waiting[$];
    int writebacks;

    note("hold stall: accesses to the dirty victim line of tenant 4's queued miss park");
    reg_write(tenant_register(held, REG_WAY_QUOTA), 1);
    serial(line_v, held, 1, id);
    reg_write(REG_TENANT_HOLD, 32'h1 << held);
    n = send(line_n, held, 0);
    wait_core(50);
    check_status_exact(0, 1, 0, "hold stall: miss with a dirty victim queued");

    // park another tenant's access to the victim and merge one into the held entry
    first = send(line_v, 2, 0);
    merged = send(line_n, 7, 0);
    wait_core(300);
    waiting.push_back(n);
    waiting.push_back(first);
    waiting.push_back(merged);
    expect_waiting(waiting, "hold stall, victim line");
    check_status_exact(0, 1, 1, "hold stall: access to the victim parked");

    // park further accesses behind it until the replay queue is full
    for (int i = 0; i < 10; i++) begin
      int tenant = i % (TENANTS - 1);
      victims.push_back(send(line_v, tenant >= held ? tenant + 1 : tenant, i % 3 == 0));
    end
    wait_core(200);
    check_status_exact(0, 1, REPLAY_ENTRIES, "hold stall: victim line parked in every replay entry");
    for (int i = 0; i < 4; i++) begin
      others.push_back(send(make_line(8 + i, 1), i, 0));
    end
    expect_no_admission(400, "hold stall, victim line");
    expect_waiting(victims, "hold stall, victim line");
    reg_check(REG_TENANT_HOLD);

    note("hold stall: clear, the victim is written back and the parked accesses go on");
    writebacks = model.count_writebacks;
    reg_write(REG_TENANT_HOLD, 0);
    wait_answered(n);
    wait_answered(merged);
    wait_answered(first);
    wait_all_answered(victims);
    wait_all_answered(others);
    expect_merged(merged, 1, "merge into the held entry");
    expect_merged(first, 1, "read of a line written back");
    if (model.count_writebacks - writebacks != 1) begin
      fail($sformatf("hold stall: %0d writebacks for one dirty victim", model.count_writebacks - writebacks));
    end
    reg_write(tenant_register(held, REG_WAY_QUOTA), 16);
    drain();
    check_status(1);
  endtask

  // Keep a miss queued by the hold in a chosen table entry while other lookups pass its victim
  // Entries are taken lowest first here, so misses whose fills are held fill the entries below it. The lookup
  // just before the access to the victim line allocates with the opposite victim dirty bit.
  task automatic hold_queued_entry(int entry, bit dirty, int round);
    int held = 1;
    longint unsigned line_v = make_line(90 + round, 1);
    longint unsigned line_n = make_line(90 + round, 2);
    longint unsigned line_x;
    longint unsigned blockers[$];
    int id;
    int n;
    int x;
    int access;
    int merged;
    int waiting[$];

    note($sformatf("hold entry: a miss with a %s victim held in entry %0d", dirty ? "dirty" : "clean", entry));
    reg_write(tenant_register(held, REG_WAY_QUOTA), 1);
    serial(line_v, held, dirty, id);

    // fill a set with dirty lines for an allocation with a dirty victim
    if (!dirty) begin
      for (int tag = 1; tag <= WAYS; tag++) begin
        void'(send(make_line(95, 10 * round + tag), 3, 1));
      end
      drain();
      line_x = make_line(95, 10 * round + WAYS + 1);
    end else begin
      line_x = make_line(96 + round, 1);
    end

    // take the entries below with misses whose fills are held
    for (int i = 0; i < entry; i++) begin
      blockers.push_back(make_line(114 + i, 20 + round));
      u_memory.hold_line[blockers[i]] = 1;
      void'(send(blockers[i], (i % (TENANTS - 1)) + (i % (TENANTS - 1) >= held), 0));
    end
    foreach (blockers[i]) begin
      wait_fill_requested(blockers[i]);
    end
    wait_core(20);

    reg_write(REG_TENANT_HOLD, 32'h1 << held);
    n = send(line_n, held, 0);
    wait_core(40);

    // send the allocation and the victim access one idle cycle apart, then merge into the held miss
    u_xbar.gap_min = 1;
    u_xbar.gap_max = 1;
    x = send(line_x, 3, 0);
    access = send(line_v, 2, 0);
    merged = send(line_n, 7, 0);
    wait_core(20);
    u_xbar.gap_min = 0;
    u_xbar.gap_max = 0;
    wait_core(280);

    // A dirty victim parks its accesses until the writeback; a clean one was replaced and misses at once.
    waiting.push_back(n);
    waiting.push_back(merged);
    if (dirty) begin
      waiting.push_back(access);
    end else if (!model.answered(access)) begin
      fail($sformatf("hold entry %0d: access to the clean victim line of a held miss not answered while held",
                     entry));
    end
    expect_waiting(waiting, $sformatf("hold entry %0d", entry));
    if (!model.answered(x)) begin
      fail($sformatf("hold entry %0d: another tenant's miss not answered while the hold stands", entry));
    end

    reg_write(REG_TENANT_HOLD, 0);
    wait_answered(n);
    wait_answered(merged);
    wait_answered(access);
    if (model.entry_of(line_n) >= 0) begin
      note($sformatf("hold entry: the held miss took entry %0d", model.entry_of(line_n)));
    end
    expect_merged(merged, 1, "merge into a held miss");
    if (model.results.exists(merged) && model.results[merged].slot != 1) begin
      fail($sformatf("hold entry %0d: merge into the held miss took slot %0d", entry, model.results[merged].slot));
    end
    foreach (blockers[i]) begin
      u_memory.hold_line.delete(blockers[i]);
    end
    reg_write(tenant_register(held, REG_WAY_QUOTA), 16);
    drain();
  endtask

  // Sweep a TENANT_HOLD write over the grants of a steady miss stream
  task automatic hold_sweep();
    int held = 6;
    int sent = 0;
    int granted_base;
    int during_write = 0;
    int after_okay = 0;
    int waited;
    int count;
    realtime start;
    realtime okay;

    note("hold sweep: a TENANT_HOLD write at every offset from a grant of tenant 6, one token per 16 cycles");
    reg_write(tenant_register(held, REG_FILL_BUCKET), 16'h0110);
    granted_base = model.grants[held];
    for (int offset = 0; offset < HOLD_SWEEP_OFFSETS; offset++) begin

      // Keep five misses waiting, because up to three can be granted before the hold applies
      while (sent - (model.grants[held] - granted_base) < 5) begin
        void'(send(make_line(160 + sent % 64, 200 + sent / 64), held, sent % 5 == 0));
        sent++;
      end

      // write the hold the offset's number of cycles after a grant
      count = model.grants[held];
      waited = 0;
      while (model.grants[held] == count && waited < 200) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 200) begin
        fail($sformatf("hold sweep: no grant of tenant %0d before offset %0d", held, offset));
      end
      wait_core(offset);
      start = $realtime;
      reg_write(REG_TENANT_HOLD, 32'h1 << held);
      okay = u_ahb.last_done_time;
      wait_core(64);
      count = grants_after(held, okay);
      if (grants_after(held, start) > count) begin
        during_write++;
      end
      if (count > 0) begin
        after_okay++;
      end
      if (count > 1) begin
        fail($sformatf("hold sweep: offset %0d let %0d grants out after the OKAY", offset, count));
      end

      // clear it; a token is waiting, so a grant must follow at once
      count = model.grants[held];
      start = $realtime;
      reg_write(REG_TENANT_HOLD, 0);
      okay = u_ahb.last_done_time;
      waited = 0;
      while (model.grants[held] == count && waited < 100) begin
        @(posedge core_clk);
        waited++;
      end
      if (model.grants[held] == count || model.grant_times[held][count] > okay + HOLD_GRACE_CYCLES * core_period) begin
        fail($sformatf("hold sweep: offset %0d, no grant within %0d cycles of the clear's OKAY", offset,
                       HOLD_GRACE_CYCLES));
      end
    end
    note($sformatf("hold sweep: a grant left during the write at %0d offsets and after its OKAY at %0d of %0d",
                   during_write, after_okay, HOLD_SWEEP_OFFSETS));
    if (during_write == 0) begin
      fail("hold sweep: no offset put a grant inside the write");
    end
    reg_write(tenant_register(held, REG_FILL_BUCKET), 16'h10FF);
    drain();
  endtask

  task automatic test_hold();
    note("hold: core reset with sixteen memory credits");
    u_memory.initial_credits = 16;
    u_memory.credit_delay_min = 2;
    u_memory.credit_delay_max = 6;
    core_reset();
    hold_mixed();
    hold_stall_own();
    hold_stall_victim();
    hold_queued_entry(14, 1, 0);
    hold_queued_entry(14, 0, 1);
    hold_queued_entry(32, 1, 2);
    hold_sweep();
  endtask

  // Reset each domain alone in mid-traffic with a hold set, then access TENANT_HOLD first after the reset
  task automatic test_hold_resets();
    logic [31:0] data;
    bit error;
    bit abandoned;
    int tag;
    int ids[$];
    int held_ids[$];
    int grants_before;
    realtime fall_time;

    for (int round = 0; round < 2; round++) begin
      note($sformatf("hold resets: core reset in mid-traffic with tenants 2 and 5 held, round %0d", round));
      reg_write(REG_TENANT_HOLD, 32'h24);
      held_ids.delete();
      held_ids.push_back(send(make_line(61, 3 + round), 2, 0));
      held_ids.push_back(send(make_line(62, 3 + round), 5, 1));
      traffic_stop = 0;
      fork
        traffic_except(100000, 0, 40, 6, 30, 8'h24);
        begin
          wait_core(200);
          expect_waiting(held_ids, "hold resets, before the core reset");
          #(core_period * 0.37);
          core_rst_n = 1'b0;
          traffic_stop = 1;
          wait_core(8);
          #(core_period * 0.41);
          core_rst_n = 1'b1;

          // The reset ends at the second core edge; drive the address phase for the third fabric edge after it
          wait_core(2);
          @(posedge fabric_clk);
          #0.1;
          if (round == 0) begin
            note("hold resets: read TENANT_HOLD in the first access after the core reset");
            reg_check(REG_TENANT_HOLD);
          end else begin
            note("hold resets: write TENANT_HOLD in the first access after the core reset");
            reg_write(REG_TENANT_HOLD, 32'h24);
            reg_check(REG_TENANT_HOLD);
          end
        end
      join
      wait_ready();
      drain();

      // check the hold is gone in round 0 and back in round 1
      ids.delete();
      ids.push_back(send(make_line(61, 10 + round), 2, 0));
      ids.push_back(send(make_line(62, 10 + round), 5, 0));
      ids.push_back(send(make_line(63, 10 + round), 1, 0));
      if (round == 0) begin
        wait_all_answered(ids);
      end else begin
        wait_answered(ids[2]);
        wait_core(200);
        held_ids.delete();
        held_ids.push_back(ids[0]);
        held_ids.push_back(ids[1]);
        expect_waiting(held_ids, "hold resets, hold written after the core reset");
        reg_write(REG_TENANT_HOLD, 0);
        wait_all_answered(ids);
      end
      drain();
    end

    for (int round = 0; round < 2; round++) begin
      note($sformatf("hold resets: fabric reset in mid-traffic with tenants 0 and 7 held, round %0d", round));
      reg_write(REG_TENANT_HOLD, 32'h81);
      held_ids.delete();
      held_ids.push_back(send(make_line(64, 3 + round), 7, 0));
      held_ids.push_back(send(make_line(65, 3 + round), 0, 1));
      traffic_stop = 0;
      fork
        traffic_except(400, 0, 40, 6, 30, 8'hA5);
        begin
          wait_core(200);
          expect_waiting(held_ids, "hold resets, before the fabric reset");
          grants_before = model.grants[0] + model.grants[7];

          // cut a write that would hold tenant 4 as well in round 0
          if (round == 0) begin
            void'(model.register_write(REG_TENANT_HOLD, 32'h91));
            tag = u_ahb.push(1, 1, 1'b1, 12'(REG_TENANT_HOLD), 3'd2, 32'h91, 0);
            repeat (3) @(posedge fabric_clk);
          end
          #0.4;
          fabric_rst_n = 1'b0;
          fall_time = $realtime;
          repeat (4) @(posedge fabric_clk);
          #0.5;
          fabric_rst_n = 1'b1;

          // Drive the address phase for the third edge, the first that the slave takes
          @(posedge fabric_clk);
          #0.1;
          if (round == 0) begin
            note("hold resets: read TENANT_HOLD in the first access after the fabric reset");
            queue_read(REG_TENANT_HOLD);
          end else begin
            note("hold resets: write TENANT_HOLD in the first access after the fabric reset");
            queue_write(REG_TENANT_HOLD, 32'h24);
            queue_read(REG_TENANT_HOLD);
          end
          check_transfers();
        end
      join
      wait_all_answered(held_ids);
      if (model.grant_times[7].size() > 0) begin
        note($sformatf("hold resets: tenants 0 and 7 granted again %0.1f ns after the fabric reset pin fell",
                       model.grant_times[7][model.grant_times[7].size() - 1] - fall_time));
      end
      if (model.grants[0] + model.grants[7] - grants_before < 2
          || grants_after(7, fall_time + 100 * core_period) > 0 || grants_after(0, fall_time + 100 * core_period) > 0) begin
        fail("hold resets: the held misses were not granted within 100 cycles of the fabric reset");
      end
      drain();

      // check that the first access of round 1 holds tenant 5
      if (round == 1) begin
        ids.delete();
        ids.push_back(send(make_line(64, 10), 5, 0));
        ids.push_back(send(make_line(65, 10), 3, 0));
        wait_answered(ids[1]);
        wait_core(200);
        held_ids.delete();
        held_ids.push_back(ids[0]);
        expect_waiting(held_ids, "hold resets, hold written after the fabric reset");
        reg_write(REG_TENANT_HOLD, 0);
        wait_all_answered(ids);
        drain();
      end
    end
  endtask

  // Hold stall flag
  task automatic expect_stall_flag(bit expected, bit idle, string what);
    logic [31:0] data;
    bit error;
    reg_read(REG_STATUS, data, error);
    note($sformatf("%s: STATUS 0x%08h", what, data));
    if (error) begin
      fail($sformatf("%s: STATUS read gave ERROR", what));
    end else if (data[1] != expected) begin
      fail($sformatf("%s: HOLD_STALL reads %0d, expected %0d (STATUS 0x%08h)", what, data[1], expected, data));
    end else if (idle && data != (32'h1 | (32'(expected) << 1))) begin
      fail($sformatf("%s: STATUS 0x%08h at idle, expected 0x%08h", what, data, 32'h1 | (32'(expected) << 1)));
    end
  endtask

  task automatic control_write(logic [31:0] data);
    reg_write(REG_CONTROL, data);
    if (data[1] && model.tenant_hold == 0) begin
      stall_flag_possible = 0;
    end
  endtask

  task automatic expect_config(string what);
    logic [31:0] data;
    bit error;
    reg_read(REG_CONFIG, data, error);
    if (error) begin
      fail($sformatf("%s: CONFIG read gave ERROR", what));
    end else if (data != 32'h10083222) begin
      fail($sformatf("%s: CONFIG reads 0x%08h, expected 0x10083222 (metal revision 1)", what, data));
    end
  endtask

  // Let the slice spend its request credits on clean misses of tenant 5, and return no more until hold_credits clears
  task automatic withhold_request_credits(int first_set);
    int ids[$];
    int count;
    u_memory.hold_credits = 1;
    wait_core(4);
    count = u_memory.dut_credits;
    for (int i = 0; i < count; i++) begin
      ids.push_back(send(make_line(first_set + i, 42), 5, 0));
    end
    wait_all_answered(ids);
    wait_core(10);
    note($sformatf("request credits withheld: %0d spent, the slice holds %0d", count, u_memory.dut_credits));
    if (u_memory.dut_credits != 0) begin
      fail($sformatf("slice still holds %0d request credits", u_memory.dut_credits));
    end
  endtask

  // Park a held tenant's misses until the replay queue is full, with requests of tenant 6 waiting behind them
  task automatic stall_own_misses(int held, int first_set, int count, output int ids[$]);
    ids.delete();
    reg_write(REG_TENANT_HOLD, 32'h1 << held);
    for (int i = 0; i < count; i++) begin
      ids.push_back(send(make_line(first_set + i, 40), held, i % 4 == 1));
    end
    for (int i = 0; i < 4; i++) begin
      ids.push_back(send(make_line(first_set + count + i, 40), 6, 0));
    end
    wait_core(150);
  endtask

  // Fabric edges that start the phase-locked writes of the same-edge sweeps
  realtime last_core_edge = 0;
  realtime sweep_phase = -1;

  always @(posedge core_clk) begin
    last_core_edge = $realtime;
  end

  // Wait for a fabric edge at the sweep's phase against the core clock, clear of both core edges
  task automatic wait_sweep_phase();
    realtime phase;
    forever begin
      @(posedge fabric_clk);
      phase = $realtime - last_core_edge;
      if (sweep_phase < 0 && phase > 0.3 && phase < core_period / 2.0 - 0.1) begin
        sweep_phase = phase;
      end
      if (sweep_phase >= 0 && phase > sweep_phase - 0.001 && phase < sweep_phase + 0.001) begin
        return;
      end
    end
  endtask

  // Write one register from a fabric edge at the sweep phase, with two read hits at the admission limit after it
  // The hits start delay + offset core cycles after that edge, so the last refusal moves by one cycle per offset.
  task automatic same_edge_trial(int address, logic [31:0] data, int offset, int delay, output bit flag);
    int ids[$];
    logic [31:0] status;
    bit error;
    wait_sweep_phase();
    fork
      begin
        #0.05;
        if (address == REG_CONTROL) begin
          control_write(data);
        end else begin
          reg_write(address, data);
        end
      end
      begin
        wait_core(delay + offset);
        ids.push_back(send(make_line(170, 40), 2, 0));
        ids.push_back(send(make_line(171, 40), 2, 0));
      end
    join
    wait_all_answered(ids);
    wait_core(4);
    reg_read(REG_STATUS, status, error);
    flag = status[1];
  endtask

  // A set condition that ends at the edge of a clear must leave the flag set
  // The hold sweep finds the offset from which a refusal falls after the commit edge of a TENANT_HOLD write. A
  // CONTROL write at the same phase commits at the same edge, so the clear sweep must keep the flag from one
  // offset earlier, where the last refusal meets the clear.
  task automatic hold_stall_same_edge();
    localparam int OFFSETS = 8;
    localparam int DELAY = 3;
    bit hold_flags[OFFSETS];
    bit clear_flags[OFFSETS];
    int hold_from = -1;
    int clear_from = -1;
    int ids[$];
    string hold_text = "";
    string clear_text = "";

    note("hold stall flag: same-edge sweeps with one free replay entry, tenant 0's misses without request credits");
    withhold_request_credits(140);
    for (int i = 0; i < QUEUED_PER_TENANT + REPLAY_ENTRIES - 1; i++) begin
      ids.push_back(send(make_line(200 + i, 41), 0, 0));
      wait_core(8);
    end
    wait_core(50);
    check_status_exact(0, QUEUED_PER_TENANT, REPLAY_ENTRIES - 1, "hold stall flag: one free replay entry");
    control_write(32'h2);

    for (int offset = 0; offset < OFFSETS; offset++) begin
      same_edge_trial(REG_TENANT_HOLD, 32'h80, offset, DELAY, hold_flags[offset]);
      reg_write(REG_TENANT_HOLD, 0);
      control_write(32'h2);
    end
    reg_write(REG_TENANT_HOLD, 32'h80);
    for (int offset = 0; offset < OFFSETS; offset++) begin
      same_edge_trial(REG_CONTROL, 32'h2, offset, DELAY, clear_flags[offset]);
    end
    reg_write(REG_TENANT_HOLD, 0);
    control_write(32'h2);

    for (int offset = 0; offset < OFFSETS; offset++) begin
      hold_text = {hold_text, hold_flags[offset] ? "1" : "0"};
      clear_text = {clear_text, clear_flags[offset] ? "1" : "0"};
      if (hold_from < 0 && hold_flags[offset]) begin
        hold_from = offset;
      end
      if (clear_from < 0 && clear_flags[offset]) begin
        clear_from = offset;
      end
      if ((hold_from >= 0 && !hold_flags[offset]) || (clear_from >= 0 && !clear_flags[offset])) begin
        fail($sformatf("hold stall flag: same-edge sweeps not monotonic at offset %0d", offset));
      end
    end
    note($sformatf("hold stall flag: flag after a hold write by offset %s, after a clear %s", hold_text, clear_text));
    if (hold_from <= 0 || clear_from <= 0) begin
      fail($sformatf("hold stall flag: same-edge sweeps found no edge inside offsets 0 to %0d (hold %0d, clear %0d)",
                     OFFSETS - 1, hold_from, clear_from));
    end else if (clear_from == hold_from) begin
      fail($sformatf("hold stall flag: a refusal at the commit edge of a CONTROL bit-1 write was lost (flag 0 at offset %0d)",
                     clear_from - 1));
    end else if (clear_from != hold_from - 1) begin
      fail($sformatf("hold stall flag: a clear keeps the flag from offset %0d, a hold write sets it from %0d, expected %0d",
                     clear_from, hold_from, hold_from - 1));
    end

    u_memory.hold_credits = 0;
    wait_all_answered(ids);
    drain();
    expect_stall_flag(0, 1, "hold stall flag: after the same-edge sweeps");
  endtask

  task automatic test_hold_stall();
    int ids[$];
    int others[$];
    int id;

    note("hold stall flag: CONFIG and STATUS of release 1.3");
    expect_config("hold stall flag");
    control_write(32'h2);
    expect_stall_flag(0, 1, "hold stall flag: cleared at the start");

    // Tenant 3's misses take its two queue entries and four replay entries, one at a time
    note("hold stall flag: tenant 3 held under light traffic, admission never refuses");
    reg_write(REG_TENANT_HOLD, 32'h08);
    for (int i = 0; i < 6; i++) begin
      ids.push_back(send(make_line(170 + i, 40), 3, i % 3 == 1));
      serial(make_line(180 + i, 40), i % 2 == 0 ? 0 : 5, i % 2, id);
    end
    wait_core(50);
    check_status_exact(0, QUEUED_PER_TENANT, 6 - QUEUED_PER_TENANT, "hold stall flag: hold without a stall");
    expect_stall_flag(0, 0, "hold stall flag: hold without a stall");

    note("hold stall flag: tenant 3's own misses fill the replay queue");
    for (int i = 6; i < 16; i++) begin
      ids.push_back(send(make_line(170 + i, 40), 3, 0));
    end
    for (int i = 0; i < 4; i++) begin
      others.push_back(send(make_line(190 + i, 40), 6, 0));
    end
    wait_core(150);
    check_status_exact(0, QUEUED_PER_TENANT, REPLAY_ENTRIES, "hold stall flag: replay queue full");
    expect_no_admission(100, "hold stall flag, own misses");
    expect_stall_flag(1, 0, "hold stall flag: stall on the held tenant's own misses");

    note("hold stall flag: the flag stays set after the hold is cleared");
    reg_write(REG_TENANT_HOLD, 0);
    wait_all_answered(ids);
    wait_all_answered(others);
    drain();
    expect_stall_flag(1, 1, "hold stall flag: idle after the hold");

    note("hold stall flag: CONTROL bit 0 alone clears the counters and keeps the flag");
    control_write(32'h1);
    check_counters();
    expect_stall_flag(1, 1, "hold stall flag: after CONTROL bit 0");

    note("hold stall flag: CONTROL bit 1 alone clears the flag and keeps the counters");
    serial(make_line(170, 40), 2, 0, id);
    serial(make_line(194, 40), 4, 1, id);
    control_write(32'h2);
    expect_stall_flag(0, 1, "hold stall flag: after CONTROL bit 1");
    check_counters();
    if (model.hits[2] == 0 || model.misses[4] == 0) begin
      fail("hold stall flag: no counter was counting when CONTROL bit 1 was written");
    end

    // The memory side returns no request credits, so the misses of tenants 0 and 1 park behind their queued entries
    note("hold stall flag: replay queue full with no hold and no request credits");
    withhold_request_credits(150);
    ids.delete();
    others.delete();
    for (int i = 0; i < 7; i++) begin
      ids.push_back(send(make_line(200 + i, 40), 0, i == 2));
      ids.push_back(send(make_line(210 + i, 40), 1, 0));
    end
    for (int i = 0; i < 6; i++) begin
      others.push_back(send(make_line(170 + i, 40), 2, 0));
    end
    wait_core(150);
    check_status_exact(0, 2 * QUEUED_PER_TENANT, REPLAY_ENTRIES, "hold stall flag: stall without a hold");
    expect_no_admission(200, "hold stall flag, stall without a hold");
    expect_stall_flag(0, 0, "hold stall flag: stall without a hold");
    reg_check(REG_TENANT_HOLD);

    note("hold stall flag: C1: silent tenant 7 held while the other tenants' misses fill the replay queue");
    reg_write(REG_TENANT_HOLD, 32'h80);
    wait_core(50);
    expect_no_admission(50, "hold stall flag, silent tenant held");
    expect_stall_flag(1, 0, "hold stall flag: silent tenant held during the stall");
    covered("C1");

    // The set condition stands in every cycle of the stall, so it meets the clear at its commit edge
    note("hold stall flag: CONTROL bit 1 written while the stall and the hold go on");
    control_write(32'h2);
    expect_stall_flag(1, 0, "hold stall flag: set and clear in one cycle");

    note("hold stall flag: hold cleared during the stall, then request credits given back");
    reg_write(REG_TENANT_HOLD, 0);
    expect_stall_flag(1, 0, "hold stall flag: stall goes on without the hold");
    u_memory.hold_credits = 0;
    wait_all_answered(ids);
    wait_all_answered(others);
    drain();
    expect_stall_flag(1, 1, "hold stall flag: idle after the stall");

    note("hold stall flag: CONTROL with both bits clears the counters and the flag");
    control_write(32'h3);
    expect_stall_flag(0, 1, "hold stall flag: after CONTROL bits 1 and 0");
    check_counters();

    hold_stall_same_edge();

    note("hold stall flag: a fabric reset clears the hold and keeps the flag");
    stall_own_misses(3, 220, 14, ids);
    expect_stall_flag(1, 0, "hold stall flag: stall before the fabric reset");
    fabric_reset();
    reg_check(REG_TENANT_HOLD);
    wait_all_answered(ids);
    drain();
    expect_stall_flag(1, 1, "hold stall flag: after a fabric reset");

    note("hold stall flag: a core reset clears it");
    core_reset();
    expect_stall_flag(0, 1, "hold stall flag: after a core reset");
    expect_config("hold stall flag, after a core reset");
  endtask

  // Refused register settings and the traffic that each used to stop
  localparam int SETTINGS_WAIT_CYCLES = 3000;
  localparam int SETTINGS_H_READS = 4;

  longint unsigned settings_line_h = make_line(10, 7);
  string settings_case_name;
  int settings_case_errors;
  int settings_cases = 0;
  int settings_cases_passed = 0;

  function automatic int total_errors();
    return bench_errors + model.errors + u_partition.errors + u_memory.errors + u_ahb.errors;
  endfunction

  // Start a case from a core reset, with line H valid
  task automatic settings_start(string name, bit dirty_victims);
    int id;
    settings_case_name = name;
    settings_case_errors = total_errors();
    settings_cases++;
    note($sformatf("case %s", name));
    core_reset();
    serial(settings_line_h, 0, 0, id);
    expect_merged(id, 1, $sformatf("%s: first read of H", name));

    // Make every way of set 60 dirty, so that each miss there has a dirty victim
    if (dirty_victims) begin
      for (int tag = 1; tag <= WAYS; tag++) begin
        void'(send(make_line(60, tag), 1, 1));
      end
      drain();
    end
  endtask

  // Write one register and check the response and the value read back
  task automatic settings_write(int address, logic [31:0] data, bit refused);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    bit error;
    bit old_error;
    bit new_error;
    bit abandoned;
    bit model_error;
    reg_read(address, old_value, old_error);
    model_error = model.register_write(address, data);
    u_ahb.access(1'b1, 12'(address), 3'd2, data, rdata, error, abandoned);
    model.register_done();
    reg_read(address, new_value, new_error);
    if (old_error || new_error) begin
      fail($sformatf("%s: read of 0x%03h gave ERROR", settings_case_name, address));
    end
    note($sformatf("%s: write of 0x%08h to 0x%03h gave %s, reads 0x%08h", settings_case_name, data, address,
                   error ? "ERROR" : "OKAY", new_value));
    if (model_error != refused) begin
      fail($sformatf("%s: the reference model %s the write of 0x%08h to 0x%03h", settings_case_name,
                     model_error ? "refuses" : "accepts", data, address));
    end
    if (abandoned) begin
      fail($sformatf("%s: write of 0x%03h abandoned", settings_case_name, address));
    end else if (error != refused) begin
      fail($sformatf("%s: write of 0x%08h to 0x%03h gave %s, expected %s", settings_case_name, data, address,
                     error ? "ERROR" : "OKAY", refused ? "ERROR" : "OKAY"));
    end
    if (refused && new_value != old_value) begin
      fail($sformatf("%s: refused write changed 0x%03h from 0x%08h to 0x%08h", settings_case_name, address, old_value,
                     new_value));
    end
    reg_check(address);
  endtask

  // Send tenant 1's reads, then tenant 0's reads of H, and wait for every answer
  task automatic settings_traffic(int misses, bit dirty_victims);
    int ids[$];
    int reads_h[$];
    int waiting;
    int waited = 0;
    int errors;
    logic [31:0] status;
    bit error;

    for (int i = 0; i < misses; i++) begin
      ids.push_back(send(dirty_victims ? make_line(60, WAYS + 1 + i) : make_line(20 + i, 7), 1, 0));
    end
    wait_core(400);
    reg_read(REG_STATUS, status, error);
    note($sformatf("%s: STATUS 0x%08h 400 cycles after tenant 1's %0d reads", settings_case_name, status, misses));
    for (int i = 0; i < SETTINGS_H_READS; i++) begin
      reads_h.push_back(send(settings_line_h, 0, 0));
    end

    // Wait a bounded time for every answer
    forever begin
      waiting = 0;
      foreach (ids[i]) begin
        waiting += !model.answered(ids[i]);
      end
      foreach (reads_h[i]) begin
        waiting += !model.answered(reads_h[i]);
      end
      if (waiting == 0 || waited >= SETTINGS_WAIT_CYCLES) begin
        break;
      end
      @(posedge core_clk);
      waited++;
    end

    if (waiting > 0) begin
      reg_read(REG_STATUS, status, error);
      fail($sformatf("%s: %0d of %0d reads not answered %0d cycles after the last request (STATUS 0x%08h, xbar_req_ready %0d, %0d fill requests of tenant 1 since the core reset)",
                     settings_case_name, waiting, misses + SETTINGS_H_READS, SETTINGS_WAIT_CYCLES, status,
                     xbar_req_ready, model.grants[1]));
    end else begin
      note($sformatf("%s: every read answered %0d cycles after the last request", settings_case_name, waited));
      foreach (reads_h[i]) begin
        expect_merged(reads_h[i], 0, $sformatf("%s: read of H", settings_case_name));
      end
      drain();
      check_status_exact(0, 0, 0, $sformatf("%s: idle", settings_case_name));
      check_status(1);
    end

    errors = total_errors() - settings_case_errors;
    if (errors == 0) begin
      settings_cases_passed++;
      note($sformatf("case %s: PASS", settings_case_name));
    end else begin
      note($sformatf("case %s: FAIL, %0d errors", settings_case_name, errors));
    end
  endtask

  task automatic test_settings();
    string name;

    // Take the most credits on both sides, and one request credit back a cycle after each request
    u_partition.initial_credits = 31;
    u_memory.initial_credits = 31;
    u_memory.credit_delay_min = 1;
    u_memory.credit_delay_max = 1;
    note("settings: partition credits 31, memory credits 31, one request credit back a cycle after each request");

    settings_start("MSHR_RESERVE 34 for tenant 0", 0);
    settings_write(tenant_register(0, REG_MSHR_RESERVE), MSHR_ENTRIES, 1);
    settings_traffic(14, 0);

    settings_start("FILL_BUCKET 0x00FF for tenant 1, burst 0", 0);
    settings_write(tenant_register(1, REG_FILL_BUCKET), 32'h0000_00FF, 1);
    settings_traffic(14, 0);

    // Tenant 1 spends the 16 tokens it starts with, so 30 reads leave it 14 to stop on
    settings_start("FILL_BUCKET 0x1000 for tenant 1, rate 0", 0);
    settings_write(tenant_register(1, REG_FILL_BUCKET), 32'h0000_1000, 1);
    settings_traffic(30, 0);

    settings_start("WB_BUCKET 0x00FF for tenant 1, burst 0, dirty victims", 1);
    settings_write(tenant_register(1, REG_WB_BUCKET), 32'h0000_00FF, 1);
    settings_traffic(14, 1);

    // Tenant 0 takes 27 and every other tenant 1, refused first while tenant 7 has none
    name = "MSHR_RESERVE adding up to 34 with every tenant at 1 or more";
    settings_start(name, 0);
    for (int t = 1; t < TENANTS - 1; t++) begin
      settings_write(tenant_register(t, REG_MSHR_RESERVE), 1, 0);
    end
    settings_write(tenant_register(0, REG_MSHR_RESERVE), MSHR_ENTRIES - (TENANTS - 2), 1);
    settings_write(tenant_register(0, REG_MSHR_RESERVE), MSHR_ENTRIES - (TENANTS - 1), 0);
    settings_write(tenant_register(TENANTS - 1, REG_MSHR_RESERVE), 1, 0);
    settings_traffic(14, 0);

    // Bits 31:16 of a bucket write are ignored, so only bits 15:0 decide
    settings_start("FILL_BUCKET 0x0101 for tenant 1, rate 1 and burst 1", 0);
    settings_write(tenant_register(1, REG_FILL_BUCKET), 32'hFFFF_0000, 1);
    settings_write(tenant_register(2, REG_WB_BUCKET), 32'h0000_1000, 1);
    settings_write(tenant_register(2, REG_WB_BUCKET), 32'h0000_0001, 1);
    settings_write(tenant_register(1, REG_FILL_BUCKET), 32'hABCD_1010, 0);
    settings_write(tenant_register(1, REG_FILL_BUCKET), 32'h0000_0101, 0);
    settings_traffic(3, 0);

    // Bits 5:0 of 0x62 make 34 with every other tenant at 0
    settings_start("WAY_QUOTA and MSHR_RESERVE checks on their own bits", 0);
    settings_write(tenant_register(3, REG_WAY_QUOTA), 32'h0000_0025, 0);
    settings_write(tenant_register(3, REG_WAY_QUOTA), 32'h0000_0020, 1);
    settings_write(tenant_register(3, REG_MSHR_RESERVE), 32'h0000_0062, 1);
    settings_write(tenant_register(3, REG_MSHR_RESERVE), 32'h0000_0041, 0);
    settings_traffic(3, 0);

    note($sformatf("%0d of %0d cases passed", settings_cases_passed, settings_cases));
    core_reset();
  endtask

  // Credit stalls and parked writes ahead of younger reads
  bit credit_toggle_run = 0;

  task automatic toggle_credits();
    while (credit_toggle_run) begin
      u_partition.hold = $urandom_range(2) == 0;
      wait_core(5 + $urandom_range(55));
    end
    u_partition.hold = 0;
  endtask

  task automatic test_ordering();
    int ids[$];
    int w;
    int r;
    int n;
    longint unsigned line;

    note("warm sets 0 to 15");
    warm(0, 16, 1, 0);

    note("R2: partition credits withheld, then a write and a read to one line");
    u_partition.hold = 1;
    wait_core(40);
    ids.delete();
    for (int i = 0; i < 10; i++) begin
      void'(send(make_line(2 + i, 1), i % TENANTS, 0));
    end
    for (int i = 0; i < 4; i++) begin
      ids.push_back(send(make_line(i, 1), 1, 1));
      ids.push_back(send(make_line(i, 1), 2, 0));
    end
    wait_core(100);
    if (model.answered(ids[0])) begin
      fail("command sent with credits withheld");
    end
    u_partition.hold = 0;
    foreach (ids[i]) begin
      wait_answered(ids[i]);
    end
    drain();

    note("R2: a write parked on a dirty victim ahead of a younger read");
    reg_write(tenant_register(6, REG_WAY_QUOTA), 1);
    line = make_line(90, 1);
    serial(line, 6, 1, n);
    reg_write(REG_TENANT_HOLD, 32'h40);
    n = send(make_line(90, 2), 6, 0);
    wait_core(100);
    w = send(line, 2, 1);
    r = send(line, 3, 0);
    wait_core(200);
    if (model.answered(n) || model.answered(w) || model.answered(r)) begin
      fail("request answered before the writeback of its victim");
    end
    reg_write(REG_TENANT_HOLD, 0);
    wait_answered(w);
    wait_answered(r);
    expect_merged(w, 1, "write to a line that was written back");
    reg_write(tenant_register(6, REG_WAY_QUOTA), 16);
    drain();

    covered("R2");

    note("random credit stalls over a small line pool");
    credit_toggle_run = 1;
    fork
      toggle_credits();
      begin
        traffic(1500, 0, 2, 20, 40);
        credit_toggle_run = 0;
      end
    join
    drain();
  endtask

  // Each reset alone in mid-traffic, and an access right after it
  task automatic test_resets();
    longint unsigned line;
    int x;
    int y;
    logic [31:0] data;
    logic [31:0] old_value;
    bit error;
    bit abandoned;
    bit [511:0] stream_in;
    bit [511:0] stream_out;
    int tag;
    int ahb_error;

    note("warm sets 0 to 31");
    warm(0, 32, 1, 0);

    note("S1: a miss allocated before a core reset, its fill held");
    line = make_line(60, 5);
    u_memory.hold_line[line] = 1;
    x = send(line, 2, 0);
    wait_fill_requested(line);

    note("R6: core reset in mid-traffic with an AHB write in progress");
    traffic_stop = 0;
    ahb_error = -1;
    fork
      traffic(100000, 0, 40, 6, 30);
      begin
        wait_core(200);
        fork
          begin
            u_ahb.access(1'b1, 12'(tenant_register(2, REG_WAY_QUOTA)), 3'd2, 32'd5, data, error, abandoned);
            ahb_error = error;
          end
        join_none
        repeat (2) @(posedge fabric_clk);
        #0.3;
        core_rst_n = 1'b0;
        traffic_stop = 1;
        wait_core(2);
        u_ahb.access(1'b0, 12'(tenant_register(2, REG_WAY_QUOTA)), 3'd2, 32'd0, data, error, abandoned);
        if (!error) begin
          fail("AHB access that started during the core reset completed with OKAY");
        end
        y = send(line, 4, 0);
        wait_core(3);
        #(core_period * 0.41);
        core_rst_n = 1'b1;
        u_memory.hold_line.delete();
        wait_core(10);
        reg_read(REG_STATUS, data, error);
        if (error || data[0]) begin
          fail($sformatf("STATUS 0x%08h (error %0d) during the invalidation", data, error));
        end
        reg_write(tenant_register(1, REG_MEM_CLASS), 3);
        reg_check(tenant_register(1, REG_MEM_CLASS));
      end
    join
    if (ahb_error != 1) begin
      fail($sformatf("AHB write cut by the core reset gave %s", ahb_error == 0 ? "OKAY" : "no response"));
    end
    wait_ready();
    wait_answered(y);
    if (model.results.exists(y) && model.results[y].accept_cycle != ready_cycle) begin
      fail($sformatf("request waiting at reset release accepted at cycle %0d, ready rose at %0d",
                     model.results[y].accept_cycle, ready_cycle));
    end
    expect_merged(y, 1, "case 1: read of a line allocated before the core reset");
    reg_check(tenant_register(2, REG_WAY_QUOTA));
    check_status(0);
    drain();
    check_status(1);
    check_counters();

    covered("S1");

    note("R6: fabric reset in mid-traffic with an AHB write in progress");
    traffic_stop = 0;
    old_value = 32'h10FF;
    fork
      traffic(400, 0, 40, 6, 30);
      begin
        tag = u_ahb.push(1, 1, 1'b1, 12'(tenant_register(1, REG_FILL_BUCKET)), 3'd2, 32'h0820, 0);
        repeat (3) @(posedge fabric_clk);
        #0.4;
        fabric_rst_n = 1'b0;
        repeat (4) @(posedge fabric_clk);
        #0.5;
        fabric_rst_n = 1'b1;

        // Drive the address phase for the third edge, the first that the slave takes
        @(posedge fabric_clk);
        #0.1;
        tag = u_ahb.push(1, 1, 1'b0, 12'(tenant_register(1, REG_FILL_BUCKET)), 3'd2, 32'd0, 0);
        u_ahb.wait_fields(tag, data, error, abandoned);
        if (error || abandoned) begin
          fail("AHB read in the first cycle after the fabric reset failed");
        end else if (data != old_value && data != 32'h0820) begin
          fail($sformatf("register cut by the fabric reset reads 0x%08h", data));
        end else begin
          model.fill_bucket[1] = data[15:0];
          note($sformatf("register cut by the fabric reset reads 0x%08h", data));
        end
        reg_write(tenant_register(1, REG_FILL_BUCKET), 16'h10FF);
      end
    join
    drain();
    check_counters();

    note("R6: test reset in mid-traffic after a WBR shift, then WBY in the first cycle after it ends");
    traffic_stop = 0;
    fork
      traffic(400, 0, 40, 6, 30);
      begin
        u_tester.load_instruction(WS_PRELOAD);
        stream_in = {$urandom, $urandom, $urandom, $urandom};
        u_tester.shift_stream(1'b0, 100, stream_in, stream_out);
        #(test_period * 0.2);
        test_rst_n = 1'b0;
        @(posedge test_clk);
        #0.5;
        test_rst_n = 1'b1;

        // Shift from the third edge after the release, the first that the wrapper takes
        repeat (2) @(posedge test_clk);
        if (test_phase != 0) begin
          fail($sformatf("test_phase %0d after the test reset", test_phase));
        end
        stream_in = {$urandom, $urandom};
        u_tester.shift_stream(1'b0, 48, stream_in, stream_out);
        for (int i = 1; i < 48; i++) begin
          if (stream_out[i] != stream_in[i - 1]) begin
            fail($sformatf("WBY after the test reset: bit %0d out %0d, in %0d", i, stream_out[i],
                           stream_in[i - 1]));
            break;
          end
        end
      end
    join
    drain();
    covered("R6");
  endtask

  // Pipelined AHB transfers with their expected responses
  typedef struct {
    int tag;
    bit expect_error;
    bit [31:0] value;
    bit [31:0] compare;
    int address;
    bit write;
  } expected_t;

  expected_t expected_transfers[$];

  function automatic void queue_read(int address, int size = 2, bit select = 1, bit active = 1,
                                     int other_waits = 0);
    expected_t item;
    item.address = address;
    item.write = 0;
    item.value = 0;
    item.compare = 0;
    if (!select || !active) begin
      item.expect_error = 0;
    end else if (size != 2 || address[1:0] != 0) begin
      item.expect_error = 1;
    end else begin
      item.expect_error = model.register_read(address, item.value, item.compare);
    end
    item.tag = u_ahb.push(select, active, 1'b0, 12'(address), 3'(size), 32'd0, other_waits);
    expected_transfers.push_back(item);
  endfunction

  function automatic void queue_write(int address, logic [31:0] data, int size = 2);
    expected_t item;
    item.address = address;
    item.write = 1;
    item.value = 0;
    item.compare = 0;
    if (size != 2 || address[1:0] != 0) begin
      item.expect_error = 1;
    end else begin
      item.expect_error = model.register_write(address, data);
    end
    item.tag = u_ahb.push(1, 1, 1'b1, 12'(address), 3'(size), data, 0);
    expected_transfers.push_back(item);
  endfunction

  task automatic check_transfers();
    logic [31:0] rdata;
    bit error;
    bit abandoned;
    while (expected_transfers.size() > 0) begin
      expected_t item = expected_transfers.pop_front();
      u_ahb.wait_fields(item.tag, rdata, error, abandoned);
      if (item.write && item.address == REG_TENANT_HOLD && !error && !abandoned) begin
        model.hold_applied(u_ahb.last_done_time, HOLD_GRACE_CYCLES * core_period);
      end
      if (abandoned) begin
        fail($sformatf("transfer to 0x%03h abandoned", item.address));
      end else if (error != item.expect_error) begin
        fail($sformatf("%s of 0x%03h gave %s, expected %s", item.write ? "write" : "read", item.address,
                       error ? "ERROR" : "OKAY", item.expect_error ? "ERROR" : "OKAY"));
      end else if (!error && !item.write && ((rdata ^ item.value) & item.compare) != 0) begin
        fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", item.address, rdata, item.value));
      end
    end
    model.register_done();
  endtask

  task automatic check_all_registers();
    for (int address = 0; address < REG_FIRST_UNMAPPED; address += 4) begin
      queue_read(address);
    end
    for (int t = 0; t < TENANTS; t++) begin
      for (int offset = 0; offset < 'h20; offset += 4) begin
        queue_read(tenant_register(t, offset));
      end
    end
    check_transfers();
  endtask

  // Registers, AHB protocol and counters
  task automatic test_ahb();
    int id;
    longint unsigned line;

    note("reset value of every register");
    check_all_registers();

    note("write and read back every read-write register");
    for (int t = 0; t < TENANTS; t++) begin
      queue_write(tenant_register(t, REG_FILL_BUCKET), $urandom);
      queue_write(tenant_register(t, REG_WB_BUCKET), $urandom);
      queue_write(tenant_register(t, REG_WAY_QUOTA), 1 + $urandom_range(15) + ($urandom_range(7) << 5));
      queue_write(tenant_register(t, REG_MSHR_RESERVE), $urandom_range(5) + ($urandom_range(3) << 6));
      queue_write(tenant_register(t, REG_MEM_CLASS), $urandom);
    end
    queue_write(REG_TENANT_HOLD, 32'hA5C3_E15A);
    check_transfers();
    check_all_registers();

    note("TENANT_HOLD keeps bits 7:0 alone");
    queue_write(REG_TENANT_HOLD, 32'hFFFF_FFFF);
    queue_read(REG_TENANT_HOLD);
    queue_write(REG_TENANT_HOLD, 32'h0000_0100);
    queue_read(REG_TENANT_HOLD);
    for (int t = 0; t < TENANTS; t++) begin
      queue_write(REG_TENANT_HOLD, 32'h0000_0001 << t);
      queue_read(REG_TENANT_HOLD);
    end
    queue_write(REG_TENANT_HOLD, 32'h5A5A_5A3C);
    queue_read(REG_TENANT_HOLD);
    check_transfers();

    note("ERROR for a bad size, an unaligned or unmapped address and a read-only write");
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        queue_read(REG_ID, size);
        queue_write(tenant_register(1, REG_FILL_BUCKET), 32'h0000_3344, size);
      end
    end
    queue_read('h101);
    queue_read('h106);
    queue_write('h10B, 32'h0000_0001);
    queue_write('h102, 32'h0000_0001);
    queue_read(REG_FIRST_UNMAPPED);
    queue_read('h0FC);
    queue_read('h200);
    queue_read('hFFC);
    queue_write('h020, 32'h1);
    queue_write('h800, 32'h1);
    queue_write(REG_ID, 32'h1);
    queue_write(REG_CONFIG, 32'h1);
    queue_write(REG_STATUS, 32'h1);
    queue_write(REG_FILL_CHECK_ERRORS, 32'h1);
    queue_write(tenant_register(0, REG_HITS), 32'h1);
    queue_write(tenant_register(3, REG_MISSES), 32'h1);
    queue_write(tenant_register(7, REG_MERGES), 32'h1);
    check_transfers();
    check_all_registers();

    note("ERROR at TENANT_HOLD for a bad size or an unaligned address, and above it for unmapped words");
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        queue_read(REG_TENANT_HOLD, size);
        queue_write(REG_TENANT_HOLD, 32'h0000_00C3, size);
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      queue_read(REG_TENANT_HOLD + offset);
      queue_write(REG_TENANT_HOLD + offset, 32'h0000_00C3);
    end
    queue_write(REG_FIRST_UNMAPPED, 32'hFFFF_FFFF);
    queue_write(REG_FIRST_UNMAPPED, 32'h0000_00C3);
    queue_read('h01C);
    queue_write('h01C, 32'h0000_00C3);
    queue_read('h080);
    queue_write('h0FC, 32'h0000_00C3);
    queue_read(REG_TENANT_HOLD);
    check_transfers();
    check_all_registers();
    queue_write(REG_TENANT_HOLD, 0);
    check_transfers();

    note("R11: way quota 1 to 16, reserves at most MSHR_ENTRIES in all");
    for (int t = 0; t < TENANTS; t++) begin
      queue_write(tenant_register(t, REG_MSHR_RESERVE), 0);
    end
    queue_write(tenant_register(2, REG_WAY_QUOTA), 0);
    queue_write(tenant_register(2, REG_WAY_QUOTA), 17);
    queue_write(tenant_register(2, REG_WAY_QUOTA), 31);
    queue_write(tenant_register(2, REG_WAY_QUOTA), 32);
    queue_write(tenant_register(2, REG_WAY_QUOTA), 1);
    queue_read(tenant_register(2, REG_WAY_QUOTA));
    queue_write(tenant_register(2, REG_WAY_QUOTA), 16);
    queue_write(tenant_register(2, REG_WAY_QUOTA), 'h30);
    queue_read(tenant_register(2, REG_WAY_QUOTA));
    queue_write(tenant_register(0, REG_MSHR_RESERVE), MSHR_ENTRIES + 1);
    queue_write(tenant_register(0, REG_MSHR_RESERVE), MSHR_ENTRIES);
    queue_write(tenant_register(1, REG_MSHR_RESERVE), 1);
    queue_write(tenant_register(0, REG_MSHR_RESERVE), 63);
    queue_read(tenant_register(0, REG_MSHR_RESERVE));
    queue_write(tenant_register(0, REG_MSHR_RESERVE), 0);

    // Fill the reserves to exactly MSHR_ENTRIES, then one more
    for (int t = 1; t < TENANTS; t++) begin
      queue_write(tenant_register(t, REG_MSHR_RESERVE), MSHR_ENTRIES / TENANTS);
    end
    queue_write(tenant_register(0, REG_MSHR_RESERVE), MSHR_ENTRIES - (TENANTS - 1) * (MSHR_ENTRIES / TENANTS) + 1);
    queue_write(tenant_register(0, REG_MSHR_RESERVE), MSHR_ENTRIES - (TENANTS - 1) * (MSHR_ENTRIES / TENANTS));
    queue_write(tenant_register(4, REG_MSHR_RESERVE), MSHR_ENTRIES / TENANTS + 1);
    queue_write(tenant_register(4, REG_MSHR_RESERVE), 'h40 + MSHR_ENTRIES / TENANTS);
    check_transfers();
    check_all_registers();
    for (int t = 0; t < TENANTS; t++) begin
      queue_write(tenant_register(t, REG_MSHR_RESERVE), 0);
      queue_write(tenant_register(t, REG_WAY_QUOTA), 16);
      queue_write(tenant_register(t, REG_FILL_BUCKET), 16'h10FF);
      queue_write(tenant_register(t, REG_WB_BUCKET), 16'h10FF);
    end
    check_transfers();

    covered("R11");

    note("R10: back-to-back transfers, IDLE transfers and another slave's wait states");
    for (int round = 0; round < 4; round++) begin
      queue_write(tenant_register(2, REG_MEM_CLASS), round + 1);
      queue_read(tenant_register(2, REG_MEM_CLASS));
      queue_read(REG_ID);
      queue_read(REG_CONFIG, 2, 1, 0);
      queue_write(tenant_register(3, REG_FILL_BUCKET), 16'h1000 + round);
      queue_read(REG_ID, 2, 0, 1, 3);
      queue_read(tenant_register(3, REG_FILL_BUCKET));
      queue_read(REG_FIRST_UNMAPPED);
      queue_write(REG_TENANT_HOLD, 32'h0000_0011 << round);
      queue_read(REG_CONFIG);
      queue_read(REG_TENANT_HOLD);
      queue_write(REG_ID, 32'h0);
      queue_write(tenant_register(4, REG_MEM_CLASS), 15 - round);
      queue_read(REG_ID, 2, 0, 0);
      queue_read(tenant_register(4, REG_MEM_CLASS));
      queue_read(REG_ID, 2, 0, 1, round);
      queue_read(REG_ID, 2, 1, 0);
      queue_read(REG_ID, 2, 1, 0);
      queue_write(tenant_register(4, REG_MEM_CLASS), 0);
      queue_write(tenant_register(2, REG_MEM_CLASS), 0);
      queue_write(tenant_register(3, REG_FILL_BUCKET), 16'h10FF);
    end
    queue_write(REG_TENANT_HOLD, 0);
    queue_read(REG_TENANT_HOLD);
    check_transfers();
    note($sformatf("longest AHB data phase had %0d wait states", u_ahb.max_waits));

    covered("R10");

    note("counters count hits, misses and merges");
    for (int i = 0; i < 40; i++) begin
      line = make_line(20 + $urandom_range(3), 1 + $urandom_range(9));
      void'(send(line, $urandom_range(7), $urandom_range(1)));
      void'(send(line, $urandom_range(7), 0));
      wait_core($urandom_range(30));
    end
    drain();
    check_counters();

    note("refused writes and writes of bit 0 to other registers leave the counters");
    queue_write(REG_ID, 32'hFFFF_FFFF);
    queue_write(REG_CONFIG, 32'hFFFF_FFFF);
    queue_write(REG_STATUS, 32'hFFFF_FFFF);
    queue_write(REG_FILL_CHECK_ERRORS, 32'hFFFF_FFFF);
    queue_write(REG_FIRST_UNMAPPED, 32'hFFFF_FFFF);
    queue_write(REG_TENANT_HOLD, 32'h1);
    queue_write('h011, 32'h1);
    queue_write(REG_CONTROL, 32'h1, 1);
    queue_write(tenant_register(0, REG_MEM_CLASS), 32'h1);
    queue_write(tenant_register(1, REG_HITS), 32'h1);
    queue_write(tenant_register(2, REG_MISSES), 32'h1);
    queue_write(tenant_register(3, REG_MERGES), 32'h1);
    queue_write(tenant_register(4, REG_WAY_QUOTA), 32'h1);
    queue_write(tenant_register(5, REG_MSHR_RESERVE), 32'h1);
    queue_write(tenant_register(6, REG_FILL_BUCKET), 32'h10FF);
    queue_write(tenant_register(7, REG_WB_BUCKET), 32'h10FF);
    check_transfers();
    check_counters();
    queue_write(tenant_register(0, REG_MEM_CLASS), 0);
    queue_write(tenant_register(4, REG_WAY_QUOTA), 16);
    queue_write(tenant_register(5, REG_MSHR_RESERVE), 0);
    queue_write(REG_TENANT_HOLD, 0);
    check_transfers();

    note("CONTROL clears every counter and reads as 0");
    u_memory.bad_check_count = 1;
    serial(make_line(30, 1), 1, 0, id);
    reg_check(REG_FILL_CHECK_ERRORS);
    reg_write(REG_CONTROL, 0);
    check_counters();
    reg_write(REG_TENANT_HOLD, 32'h0000_003C);
    reg_write(REG_CONTROL, 1);
    check_counters();
    reg_check(REG_CONTROL);
    reg_check(REG_TENANT_HOLD);
    reg_write(REG_TENANT_HOLD, 0);
    for (int i = 0; i < 20; i++) begin
      void'(send(make_line(20 + $urandom_range(3), 1 + $urandom_range(12)), $urandom_range(7), 0));
    end
    drain();
    check_counters();

    note("counters read during traffic");
    fork
      traffic(300, 20, 4, 12, 20);
      for (int i = 0; i < 10; i++) begin
        logic [31:0] data;
        bit error;
        reg_read(tenant_register(i % TENANTS, REG_HITS), data, error);
        if (error) begin
          fail("counter read during traffic gave ERROR");
        end
        check_status(0);
      end
    join
    drain();
  endtask

  // Wrapper instructions through the ports
  task automatic monitors(bit on);
    monitor_on = on;
    u_partition.enable = on;
    u_memory.enable = on;
    u_ahb.enable = on;
  endtask

  task automatic check_stream(bit select_wir, int length, string what);
    bit [511:0] stream_in;
    bit [511:0] stream_out;
    for (int i = 0; i < 16; i++) begin
      stream_in[32 * i +: 32] = $urandom;
    end
    u_tester.shift_stream(select_wir, length + 40, stream_in, stream_out);
    for (int i = length; i < length + 40; i++) begin
      if (stream_out[i] != stream_in[i - length]) begin
        fail($sformatf("%s is not %0d cells long: bit %0d out %0d, in %0d", what, length, i, stream_out[i],
                       stream_in[i - length]));
        return;
      end
    end
  endtask

  task automatic check_output_pins(bit [149:0] expected, string what);
    for (int i = 0; i < 150; i++) begin
      if (pin_outputs[i] != expected[i]) begin
        fail($sformatf("%s: output cell %0d is %0d on the pin, WBR holds %0d", what, WBR_INPUTS + i,
                       pin_outputs[i], expected[i]));
        return;
      end
    end
  endtask

  function automatic bit [149:0] random_outputs();
    bit [159:0] value = {$urandom, $urandom, $urandom, $urandom, $urandom};
    return value[149:0];
  endfunction

  task automatic functional_check(string what);
    int id;
    serial(make_line(3, 1), 2, 0, id);
    expect_merged(id, 0, what);
    serial(make_line(200, 7 + next_id % 1000), 3, 1, id);
    expect_merged(id, 1, what);
  endtask

  task automatic test_wrapper();
    bit [511:0] value_in;
    bit [511:0] value_out;
    bit [149:0] outputs_p1;
    bit [149:0] outputs_p2;
    bit [WBR_INPUTS-1:0] inputs_q;

    note("warm sets 0 to 15");
    warm(0, 16, 1, 0);

    note("WS_BYPASS after the test reset: WBY is one cell");
    check_stream(1'b0, 1, "WBY");

    note("WBY holds its bit over edges without shift or capture");
    for (int bit_value = 1; bit_value >= 0; bit_value--) begin
      value_in = '0;
      value_in[0] = 1'(bit_value);
      u_tester.shift_stream(1'b0, 1, value_in, value_out);
      repeat (3) @(negedge test_clk);
      u_tester.shift_stream(1'b0, 1, '0, value_out);
      if (value_out[0] != 1'(bit_value)) begin
        fail($sformatf("WBY lost a %0d over three idle test_clk edges", bit_value));
      end
    end
    note("WIR is three cells");
    check_stream(1'b1, WIR_BITS, "WIR");
    u_tester.load_instruction(WS_BYPASS);
    check_stream(1'b0, 1, "WBY");

    note("reserved codes 6 and 7 select WBY and leave the ports functional");
    u_tester.load_instruction(3'd6);
    check_stream(1'b0, 1, "WBY under code 6");
    functional_check("code 6");
    u_tester.load_instruction(3'd7);
    check_stream(1'b0, 1, "WBY under code 7");
    functional_check("code 7");

    note("WS_MBIST selects the 21-cell MBIST register");
    u_tester.load_instruction(WS_MBIST);
    check_stream(1'b0, MBIST_BITS, "MBIST register");
    u_tester.load_instruction(WS_BYPASS);

    note("WS_PRELOAD: the WBR is 286 cells and the ports stay functional");
    u_tester.load_instruction(WS_PRELOAD);
    traffic_stop = 0;
    fork
      traffic(150, 0, 16, 3, 20);
      check_stream(1'b0, WBR_CELLS, "WBR");
    join
    drain();
    outputs_p1 = random_outputs();
    value_in = '0;
    value_in[WBR_CELLS-1:WBR_INPUTS] = outputs_p1;
    u_tester.shift(1'b0, WBR_CELLS, value_in, value_out);
    u_tester.update(1'b0);
    functional_check("WS_PRELOAD");
    drain();

    note("WS_INTEST: outputs held at the WBR, core inputs taken from the WBR");
    monitors(0);
    u_tester.load_instruction(WS_INTEST);
    wait_core(4);
    check_output_pins(outputs_p1, "WS_INTEST");
    pin_force_on = 1;
    for (int i = 0; i < 6; i++) begin
      pin_force = {$urandom, $urandom, $urandom, $urandom, $urandom};
      pin_force[0] = 1'b1;
      wait_core(8);
      check_output_pins(outputs_p1, "WS_INTEST with moving pins");
    end
    pin_force = '0;
    wait_core(8);
    u_tester.capture(1'b0);
    u_tester.shift(1'b0, WBR_CELLS, '0, value_out);
    if (value_out[WBR_INPUTS-1:0] != '0) begin
      fail("WS_INTEST capture: input cells differ from the pins");
    end
    if (value_out[136] != 1'b1 || value_out[137] != 1'b0 || value_out[186] != 1'b0 || value_out[251] != 1'b0
        || value_out[252] != 1'b1 || value_out[253] != 1'b0) begin
      fail($sformatf("WS_INTEST capture of an idle core: ready %0d cmd %0d req %0d fill credit %0d hreadyout %0d hresp %0d",
                     value_out[136], value_out[137], value_out[186], value_out[251], value_out[252],
                     value_out[253]));
    end
    u_tester.load_instruction(WS_BYPASS);
    pin_force_on = 0;
    wait_core(4);
    monitors(1);
    functional_check("after WS_INTEST, without a reset");
    drain();

    note("WP_INTEST holds the outputs; S6: the scan phase counter");
    monitors(0);
    u_tester.load_instruction(WP_INTEST);
    wait_core(4);
    check_output_pins(outputs_p1, "WP_INTEST");
    @(negedge test_clk);
    u_tester.test_mode = 1'b1;
    u_tester.test_se = 1'b0;
    repeat (2) @(posedge test_clk);
    #0.5;
    if (test_phase != 0) begin
      fail($sformatf("test_phase %0d with test_se low", test_phase));
    end
    @(negedge test_clk);
    u_tester.test_se = 1'b1;
    for (int i = 1; i <= 10; i++) begin
      @(posedge test_clk);
      #0.5;
      if (test_phase != 2'(i)) begin
        fail($sformatf("test_phase %0d after %0d shift edges", test_phase, i));
      end
    end
    @(negedge test_clk);
    u_tester.test_se = 1'b0;
    @(posedge test_clk);
    #0.5;
    if (test_phase != 0) begin
      fail($sformatf("test_phase %0d after an edge with test_se low", test_phase));
    end
    @(negedge test_clk);
    u_tester.test_se = 1'b1;
    repeat (2) @(posedge test_clk);
    #0.5;
    test_rst_n = 1'b0;
    @(posedge test_clk);
    #0.5;
    if (test_phase != 0) begin
      fail($sformatf("test_phase %0d after the first test_clk edge of the test reset", test_phase));
    end
    @(posedge test_clk);
    #0.5;
    if (test_phase != 0) begin
      fail($sformatf("test_phase %0d during the test reset", test_phase));
    end

    // Count again once the reset is released, through the synchronizer or around it in test mode
    @(negedge test_clk);
    test_rst_n = 1'b1;
    begin
      int expected = 0;
      for (int i = 1; i <= 6; i++) begin
        @(posedge test_clk);
        #0.5;
        if (expected == 0 && test_phase == 0 && i <= 2) begin
          continue;
        end
        expected = expected % 4 + 1;
        if (test_phase != 2'(expected % 4)) begin
          fail($sformatf("test_phase %0d at edge %0d after the test reset pin rose, expected %0d", test_phase, i,
                         expected % 4));
          break;
        end
      end
    end
    @(negedge test_clk);
    u_tester.test_se = 1'b0;

    // The test reset put the WIR back to WS_BYPASS, so the pins show the core registers
    note("with test_mode high and test_se low a core reset acts at the next test_clk edge");
    note($sformatf("xbar_req_ready %0d before the core reset", xbar_req_ready));
    core_rst_n = 1'b0;
    repeat (2) @(posedge test_clk);
    #0.5;
    if (xbar_req_ready) begin
      fail("xbar_req_ready still high two test_clk edges into a core reset with test_mode high");
    end
    @(negedge test_clk);
    u_tester.test_mode = 1'b0;

    covered("S6");

    note("reset the core and fabric state that scan clocking disturbed");
    monitors(1);
    u_ahb.enable = 0;
    fabric_reset();
    u_ahb.enable = 1;
    core_reset();
    warm(0, 16, 1, 0);

    note("capture mode: every group clock passes test_clk and the core takes its inputs from the WBR");
    drain();
    monitors(0);
    u_tester.load_instruction(WP_INTEST);
    stop_clocks();
    u_tester.test_mode = 1'b1;
    u_tester.test_se = 1'b0;
    #(test_period);
    test_clock_run = 1;

    // Return fills for idle entry 3 in every cycle, so that each is dropped and its credit returned
    value_in = '0;
    value_in[67] = 1'b1;
    value_in[68 +: 6] = 6'd3;
    u_tester.shift(1'b0, WBR_CELLS, value_in, value_out);
    u_tester.update(1'b0);
    repeat (4) @(negedge test_clk);
    u_tester.capture(1'b0);
    u_tester.shift(1'b0, WBR_CELLS, '0, value_out);
    note($sformatf("captured ready %0d cmd %0d req %0d fill credit %0d", value_out[136], value_out[137],
                   value_out[186], value_out[251]));
    if (value_out[136] != 1'b1 || value_out[137] != 1'b0 || value_out[186] != 1'b0 || value_out[251] != 1'b1) begin
      fail($sformatf("capture mode with dropped fill returns: ready %0d cmd %0d req %0d fill credit %0d, expected 1 0 0 1",
                     value_out[136], value_out[137], value_out[186], value_out[251]));
    end

    note("leave test_mode with every clock stopped and reset every domain");
    stop_clocks();
    u_tester.test_mode = 1'b0;
    #(test_period);
    core_clock_run = 1;
    fabric_clock_run = 1;
    test_clock_run = 1;
    test_reset();
    repeat (3) @(posedge test_clk);
    fabric_reset();
    #(core_period * 0.37);
    core_rst_n = 1'b0;
    wait_core(4);
    monitors(1);
    u_ahb.enable = 0;
    wait_core(4);
    #(core_period * 0.41);
    core_rst_n = 1'b1;
    wait_ready();
    u_ahb.enable = 1;
    warm(0, 16, 1, 0);

    note("WS_EXTEST: outputs driven by the WBR, inputs captured from the pins");
    monitors(0);
    u_tester.load_instruction(WS_EXTEST);
    outputs_p2 = random_outputs();
    value_in = '0;
    value_in[WBR_CELLS-1:WBR_INPUTS] = outputs_p2;
    u_tester.shift(1'b0, WBR_CELLS, value_in, value_out);
    u_tester.update(1'b0);
    wait_core(4);
    check_output_pins(outputs_p2, "WS_EXTEST");
    inputs_q = {$urandom, $urandom, $urandom, $urandom, $urandom};
    pin_force = inputs_q;
    pin_force_on = 1;
    u_tester.capture(1'b0);
    pin_force = '0;
    u_tester.shift(1'b0, WBR_CELLS, '0, value_out);
    if (value_out[WBR_INPUTS-1:0] != inputs_q) begin
      for (int i = 0; i < WBR_INPUTS; i++) begin
        if (value_out[i] != inputs_q[i]) begin
          fail($sformatf("WS_EXTEST capture: input cell %0d holds %0d, pin was %0d", i, value_out[i], inputs_q[i]));
          break;
        end
      end
    end

    pin_force_on = 0;
    u_tester.load_instruction(WS_BYPASS);

    note("reset the core and fabric that saw the forced pins");
    monitors(1);
    u_ahb.enable = 0;
    fabric_reset();
    u_ahb.enable = 1;
    core_reset();

    note("S2: WS_EXTEST, then a test reset with test_clk stopped");
    monitors(0);
    u_tester.load_instruction(WS_EXTEST);
    value_in = '0;
    value_in[WBR_CELLS-1:WBR_INPUTS] = ~outputs_p2;
    value_in[136] = 1'b0;
    value_in[137] = 1'b1;
    value_in[186] = 1'b1;
    value_in[252] = 1'b0;
    u_tester.shift(1'b0, WBR_CELLS, value_in, value_out);
    u_tester.update(1'b0);
    wait_core(4);
    check_output_pins(value_in[WBR_CELLS-1:WBR_INPUTS], "WS_EXTEST before the test reset");
    test_clock_run = 0;
    #(test_period * 3);
    test_rst_n = 1'b0;
    #(test_period);
    if (!xbar_req_ready || dp_cmd_valid || mem_req_valid || !ahb_hreadyout) begin
      fail($sformatf("ports during the test reset with test_clk stopped: ready %0d cmd %0d req %0d hreadyout %0d",
                     xbar_req_ready, dp_cmd_valid, mem_req_valid, ahb_hreadyout));
    end
    #(test_period);
    test_rst_n = 1'b1;
    #(test_period);
    if (!xbar_req_ready || dp_cmd_valid || mem_req_valid || !ahb_hreadyout) begin
      fail($sformatf("ports after the test reset with test_clk stopped: ready %0d cmd %0d req %0d hreadyout %0d",
                     xbar_req_ready, dp_cmd_valid, mem_req_valid, ahb_hreadyout));
    end
    monitors(1);
    warm(0, 16, 1, 0);
    functional_check("test_clk stopped after the test reset");
    check_counters();
    drain();
    test_clock_run = 1;
    covered("S2");
  endtask

  // MBIST on every macro through the WS_MBIST register
  task automatic mbist_read(output bit start, output bit [MACROS-1:0] done, output bit [MACROS-1:0] failed);
    bit [511:0] value_out;
    u_tester.capture(1'b0);
    u_tester.shift(1'b0, MBIST_BITS, '0, value_out);
    start = value_out[0];
    done = value_out[MACROS:1];
    failed = value_out[2*MACROS:MACROS+1];
  endtask

  task automatic mbist_write(bit start);
    bit [511:0] value_in = '0;
    bit [511:0] value_out;
    value_in[0] = start;
    u_tester.shift(1'b0, MBIST_BITS, value_in, value_out);
    u_tester.update(1'b0);
  endtask

  // Check that a run has just started, with the tag macros not done
  task automatic mbist_expect_started(string what);
    bit start;
    bit [MACROS-1:0] done;
    bit [MACROS-1:0] failed;
    mbist_read(start, done, failed);
    if (!start || done[3:0] != 0) begin
      fail($sformatf("%s: start %0d, done %b right after the start", what, start, done));
    end
  endtask

  task automatic mbist_expect_done(string what);
    bit start;
    bit [MACROS-1:0] done;
    bit [MACROS-1:0] failed;
    mbist_read(start, done, failed);
    for (int m = 0; m < MACROS; m++) begin
      if (!done[m] || failed[m]) begin
        fail($sformatf("%s: macro %0d done %0d fail %0d", what, m, done[m], failed[m]));
      end
    end
    note($sformatf("%s: done %b fail %b", what, done, failed));
  endtask

  // Power window of the first run, in core cycles from the start update. Launch comes about four cycles after it,
  // and the 64-word target banks finish 645 cycles after launch, so all ten macros march through the window.
  localparam int MBIST_WINDOW_DELAY = 8;
  localparam int MBIST_WINDOW_CYCLES = 592;

  task automatic test_mbist();
    bit start;
    bit [MACROS-1:0] done;
    bit [MACROS-1:0] failed;
    longint start_cycle;
    longint done_cycle[MACROS];
    longint abort_cycle;
    real window_start;
    longint window_start_ns;
    longint window_end_ns;

    note("traffic before MBIST");
    warm(0, 32, 1, 0);
    traffic(300, 0, 8, 20, 30);
    drain();

    note("start MBIST on every macro and poll until every macro is done");
    u_tester.load_instruction(WS_MBIST);
    mbist_write(1'b1);
    start_cycle = cycle;
    window_start = $realtime + MBIST_WINDOW_DELAY * core_period;
    window_start_ns = longint'($ceil(window_start));
    window_end_ns = longint'($floor(window_start + MBIST_WINDOW_CYCLES * core_period));
    $display("FIGURE mbist_window_start_ns %0d", window_start_ns);
    $display("FIGURE mbist_window_end_ns %0d", window_end_ns);
    mbist_expect_started("first run");

    // Read done three test cycles after the window, past the two-stage done synchronizer
    if ($realtime < window_end_ns + 3 * test_period) begin
      #(window_end_ns + 3 * test_period - $realtime);
    end
    mbist_read(start, done, failed);
    if (done != 0) begin
      fail($sformatf("done %b at the end of the power window: not every macro marched through it", done));
    end
    note($sformatf("power window %0d to %0d ns: no macro done", window_start_ns, window_end_ns));
    foreach (done_cycle[m]) begin
      done_cycle[m] = -1;
    end
    while (done != '1 && cycle - start_cycle < 5000) begin
      mbist_read(start, done, failed);
      for (int m = 0; m < MACROS; m++) begin
        if (done[m] && done_cycle[m] < 0) begin
          done_cycle[m] = cycle - start_cycle;
        end
      end
    end
    for (int m = 0; m < MACROS; m++) begin
      note($sformatf("macro %0d done by cycle %0d of the run", m, done_cycle[m]));
    end
    $display("FIGURE mbist_cycles %0d", cycle - start_cycle);
    mbist_expect_done("first run");

    covered("R7");

    note("a WIR update to WS_BYPASS clears done");
    u_tester.load_instruction(WS_BYPASS);
    u_tester.load_instruction(WS_MBIST);
    mbist_read(start, done, failed);
    if (done != 0) begin
      fail($sformatf("done %b after a WIR update to WS_BYPASS", done));
    end

    note("start written 1 again starts no run");
    mbist_write(1'b1);
    wait_core(5000);
    mbist_read(start, done, failed);
    if (done != 0) begin
      fail($sformatf("start rewritten as 1 started a run: done %b", done));
    end

    note("start written 0 and then 1 starts a second run, aborted by a WIR update");
    mbist_write(1'b0);
    mbist_write(1'b1);
    start_cycle = cycle;
    done = '0;
    while (done == 0 && cycle - start_cycle < 5000) begin
      mbist_read(start, done, failed);
    end
    abort_cycle = cycle - start_cycle;
    note($sformatf("abort at cycle %0d of the run with done %b", abort_cycle, done));
    if (done == 0 || done == '1) begin
      fail($sformatf("second run: done %b at cycle %0d, expected some macros done", done, abort_cycle));
    end
    u_tester.load_instruction(WS_BYPASS);
    u_tester.load_instruction(WS_MBIST);
    mbist_read(start, done, failed);
    if (done != 0) begin
      fail($sformatf("done %b right after the run was aborted", done));
    end
    wait_core(5000);
    mbist_read(start, done, failed);
    if (done != 0) begin
      fail($sformatf("done %b 5000 cycles after the run was aborted", done));
    end

    note("a third run after the abort");
    mbist_write(1'b0);
    mbist_write(1'b1);
    wait_core(5000);
    mbist_expect_done("third run after 5000 cycles");

    note("a test reset clears start, so one write of 1 starts a fourth run");
    u_tester.load_instruction(WS_BYPASS);
    test_reset();
    repeat (3) @(posedge test_clk);
    u_tester.load_instruction(WS_MBIST);
    mbist_read(start, done, failed);
    if (start || done != 0) begin
      fail($sformatf("start %0d done %b after the test reset", start, done));
    end
    mbist_write(1'b1);
    mbist_expect_started("fourth run");
    wait_core(5000);
    mbist_expect_done("fourth run after 5000 cycles");
    mbist_write(1'b0);
    u_tester.load_instruction(WS_BYPASS);

    note("core reset after MBIST, then traffic");
    core_reset();
    warm(0, 32, 1, 0);
    traffic(500, 0, 8, 20, 30);
    drain();
  endtask

  // MBIST fault reports and March lengths
  typedef struct {
    string place;
    int row;
    int bit_index;
    bit value;
  } macro_fault_t;

  // Clear done with a WIR update through WS_BYPASS, start a run with start written 0 then 1, and poll until every
  // macro is done
  task automatic mbist_run(string what, output bit [MACROS-1:0] done, output bit [MACROS-1:0] failed);
    bit start;
    longint start_cycle;
    u_tester.load_instruction(WS_BYPASS);
    u_tester.load_instruction(WS_MBIST);
    mbist_write(1'b0);
    mbist_write(1'b1);
    start_cycle = cycle;
    mbist_expect_started(what);
    done = '0;
    while (done != '1 && cycle - start_cycle < 5000) begin
      mbist_read(start, done, failed);
    end
    if (done != '1) begin
      fail($sformatf("%s: done %b after 5000 cycles", what, done));
    end
  endtask

  // Run the core clock for a number of rising edges, then hold it low
  task automatic core_edges(int count);
    if (count <= 0) begin
      return;
    end
    core_clock_run = 1;
    repeat (count) @(posedge core_clk);
    core_clock_run = 0;
    @(negedge core_clk);
  endtask

  // Read the MBIST register once the stopped core's flags have crossed the two test_clk stages
  task automatic mbist_read_stopped(output bit [MACROS-1:0] done, output bit [MACROS-1:0] failed);
    bit start;
    repeat (3) @(posedge test_clk);
    mbist_read(start, done, failed);
  endtask

  // Start a run with the core clock stopped, so that its edges count from the start
  task automatic mbist_stepped_start();
    core_clock_run = 1;
    u_tester.load_instruction(WS_BYPASS);
    u_tester.load_instruction(WS_MBIST);
    mbist_write(1'b0);
    wait_core(8);
    core_clock_run = 0;
    @(negedge core_clk);
    mbist_write(1'b1);
  endtask

  task automatic test_mbist_faults();
    localparam int TYPES = 3;
    localparam int CHUNK = 32;
    localparam int TYPE_MACRO[TYPES] = '{6, 4, 0};
    localparam int TYPE_ROWS[TYPES] = '{64, 128, 256};
    localparam string TYPE_NAME[TYPES] = '{"target", "victim", "tag"};
    macro_fault_t faults[MACROS];
    bit [MACROS-1:0] done;
    bit [MACROS-1:0] failed;
    int edges;
    int chunk_edge[TYPES];
    int done_edge[TYPES];

    note("traffic before MBIST");
    warm(0, 16, 1, 0);
    drain();
    u_tester.load_instruction(WS_MBIST);

    note("a run without faults reports no fail");
    mbist_run("fault-free run", done, failed);
    if (failed != 0) begin
      fail($sformatf("fault-free run: fail %b", failed));
    end

    // One stuck cell for each macro, in the register bit order: tags 0 to 3, victims 4 and 5, targets 6 to 9
    faults[0] = '{"u_tag_array.g_macro[0].", 0, 0, 1'b1};
    faults[1] = '{"u_tag_array.g_macro[1].", 200, 77, 1'b0};
    faults[2] = '{"u_tag_array.g_macro[2].", 131, 127, 1'b1};
    faults[3] = '{"u_tag_array.g_macro[3].", 255, 31, 1'b0};
    faults[4] = '{"u_victim.g_macro[0].", 127, 63, 1'b1};
    faults[5] = '{"u_victim.g_macro[1].", 33, 5, 1'b0};
    faults[6] = '{"u_targets.g_bank[0].", 1, 12, 1'b0};
    faults[7] = '{"u_targets.g_bank[1].", 63, 0, 1'b1};
    faults[8] = '{"u_targets.g_bank[2].", 40, 40, 1'b1};
    faults[9] = '{"u_targets.g_bank[3].", 17, 58, 1'b0};

    // Each run must flag its own macro alone, so the start also clears the fail of the run before
    for (int m = 0; m < MACROS; m++) begin
      note($sformatf("macro %0d: row %0d bit %0d stuck at %0d", m, faults[m].row, faults[m].bit_index,
                     faults[m].value));
      l2_fault_pkg::inject(faults[m].place, faults[m].row, faults[m].bit_index, faults[m].value);
      mbist_run($sformatf("fault in macro %0d", m), done, failed);
      if (l2_fault_pkg::fault_holders != 1) begin
        fail($sformatf("macro %0d: %0d macro models took the fault", m, l2_fault_pkg::fault_holders));
      end
      if (failed != MACROS'(1) << m) begin
        fail($sformatf("fault in macro %0d: fail %b", m, failed));
      end
    end

    note("the next start clears the last fail");
    l2_fault_pkg::remove();
    mbist_run("run after the faults", done, failed);
    if (failed != 0) begin
      fail($sformatf("run after the faults were removed: fail %b", failed));
    end

    // March C- takes 10N operations on N rows, and every macro starts at the same edge, so the done flags of the
    // 64-, 128- and 256-row macros must come exactly 640 and 1280 core edges apart. Stepping the core clock
    // gives each flag's edge exactly: first in chunks, then edge by edge in a second run.
    note("March lengths: done edges found in chunks of 32");
    mbist_stepped_start();
    edges = 0;
    chunk_edge = '{-1, -1, -1};
    while (chunk_edge[TYPES - 1] < 0 && edges < 5000) begin
      core_edges(CHUNK);
      edges += CHUNK;
      mbist_read_stopped(done, failed);
      for (int t = 0; t < TYPES; t++) begin
        if (done[TYPE_MACRO[t]] && chunk_edge[t] < 0) begin
          chunk_edge[t] = edges;
        end
      end
    end

    note("March lengths: done edges stepped one by one");
    mbist_stepped_start();
    edges = 0;
    done_edge = '{-1, -1, -1};
    for (int t = 0; t < TYPES; t++) begin
      if (chunk_edge[t] < 0) begin
        fail($sformatf("%s macros never done in %0d core edges", TYPE_NAME[t], edges));
        continue;
      end
      core_edges(chunk_edge[t] - CHUNK - edges);
      edges = chunk_edge[t] - CHUNK;
      while (done_edge[t] < 0 && edges < chunk_edge[t]) begin
        core_edges(1);
        edges++;
        mbist_read_stopped(done, failed);
        if (done[TYPE_MACRO[t]]) begin
          done_edge[t] = edges;
        end
      end
      note($sformatf("%s macros done at core edge %0d of the run (%0d rows)", TYPE_NAME[t], done_edge[t],
                     TYPE_ROWS[t]));
      if (done_edge[t] < 0 || done_edge[t] > 5000) begin
        fail($sformatf("%s macros: done edge %0d not within 5000", TYPE_NAME[t], done_edge[t]));
      end
    end
    for (int t = 1; t < TYPES; t++) begin
      if (done_edge[t] - done_edge[t - 1] != 10 * (TYPE_ROWS[t] - TYPE_ROWS[t - 1])) begin
        fail($sformatf("%s macros done %0d core edges after the %s macros, March C- gives %0d", TYPE_NAME[t],
                       done_edge[t] - done_edge[t - 1], TYPE_NAME[t - 1], 10 * (TYPE_ROWS[t] - TYPE_ROWS[t - 1])));
      end
    end
    if (failed != 0) begin
      fail($sformatf("stepped run: fail %b", failed));
    end

    note("core reset after MBIST, then traffic");
    core_clock_run = 1;
    mbist_write(1'b0);
    u_tester.load_instruction(WS_BYPASS);
    core_reset();
    warm(0, 16, 1, 0);
    traffic(300, 0, 8, 20, 30);
    drain();
  endtask

  // WBR walks under WS_PRELOAD and WS_EXTEST, and AHB writes applied from the input cells under WS_INTEST
  function automatic bit [WBR_INPUTS-1:0] ahb_inputs(bit select, int address, bit write, logic [31:0] wdata);
    return {1'b1, wdata, 3'd2, write, select ? 2'b10 : 2'b00, 12'(address), select, 16'd0, 1'b0, 1'b0, 1'b0,
            64'd0, 1'b0};
  endfunction

  task automatic walk_outputs(bit walking);
    bit [511:0] stream_in;
    bit [511:0] stream_out;
    bit [149:0] expected;

    // fill the register with the background, then step the odd bit through every cell
    stream_in = walking ? '0 : '1;
    u_tester.shift_stream(1'b0, WBR_CELLS, stream_in, stream_out);
    for (int position = 0; position <= WBR_CELLS; position++) begin
      stream_in = walking ? '0 : '1;
      stream_in[0] = position == 0 ? walking : !walking;
      u_tester.shift_stream(1'b0, 1, stream_in, stream_out);
      if (position == WBR_CELLS) begin
        if (stream_out[0] != walking) begin
          fail($sformatf("walking %0d did not reach test_wso after %0d cells", walking, WBR_CELLS));
        end
        break;
      end
      if (stream_out[0] != !walking) begin
        fail($sformatf("walking %0d: test_wso %0d with the odd bit in cell %0d", walking, stream_out[0], position));
      end
      u_tester.update(1'b0);
      expected = walking ? '0 : '1;
      if (position >= WBR_INPUTS) begin
        expected[position - WBR_INPUTS] = walking;
      end
      if (pin_outputs != expected) begin
        for (int i = 0; i < 150; i++) begin
          if (pin_outputs[i] != expected[i]) begin
            fail($sformatf("walking %0d in cell %0d: output cell %0d is %0d on the pin", walking, position,
                           WBR_INPUTS + i, pin_outputs[i]));
            break;
          end
        end
      end
    end
  endtask

  task automatic apply_inputs(bit [149:0] outputs, bit [WBR_INPUTS-1:0] inputs);
    bit [511:0] value_in;
    bit [511:0] value_out;
    value_in = '0;
    value_in[WBR_INPUTS-1:0] = inputs;
    value_in[WBR_CELLS-1:WBR_INPUTS] = outputs;
    u_tester.shift(1'b0, WBR_CELLS, value_in, value_out);
    u_tester.update(1'b0);
  endtask

  task automatic test_boundary();
    bit [511:0] value_in;
    bit [511:0] value_out;
    bit [149:0] outputs;
    bit [WBR_INPUTS-1:0] pattern;
    bit [31:0] written[2];
    int address[2];

    note("warm sets 0 to 15");
    warm(0, 16, 1, 0);

    note("WS_PRELOAD: a one and a zero walk through the WBR while traffic runs");
    u_tester.load_instruction(WS_PRELOAD);
    traffic_stop = 0;
    fork
      traffic(200, 0, 16, 3, 20);
      begin
        for (int walking = 1; walking >= 0; walking--) begin
          value_in = walking ? '0 : '1;
          u_tester.shift_stream(1'b0, WBR_CELLS, value_in, value_out);
          value_in[0] = walking;
          u_tester.shift_stream(1'b0, WBR_CELLS + 1, value_in, value_out);
          for (int i = 0; i <= WBR_CELLS; i++) begin
            if (value_out[i] != (i == WBR_CELLS ? walking : !walking)) begin
              fail($sformatf("WS_PRELOAD walking %0d: test_wso %0d after %0d shifts", walking, value_out[i], i));
              break;
            end
          end
        end
      end
    join
    drain();

    note("WS_PRELOAD loads the update stage and leaves the ports functional");
    outputs = random_outputs();
    value_in = '0;
    value_in[WBR_CELLS-1:WBR_INPUTS] = outputs;
    u_tester.shift(1'b0, WBR_CELLS, value_in, value_out);
    u_tester.update(1'b0);
    functional_check("WS_PRELOAD");
    drain();

    note("WS_EXTEST drives the preloaded outputs without another update");
    monitors(0);
    u_tester.load_instruction(WS_EXTEST);
    check_output_pins(outputs, "WS_EXTEST after WS_PRELOAD");

    note("WS_EXTEST: a one and a zero walk through every cell, each update checked at the output pins");
    walk_outputs(1'b1);
    walk_outputs(1'b0);

    // Give pin i bit b of i, and then its complement, so every input cell captures both values and no two
    // cells capture the same sequence
    note("WS_EXTEST: input cells capture the pins, coded by cell number");

    // Stop the core and fabric clocks while the pins are forced, so that coded credit and valid pins held for
    // hundreds of cycles never reach the running core
    core_clock_run = 0;
    fabric_clock_run = 0;
    #(test_period * 2);
    pin_force_on = 1;
    for (int code = 0; code < 18; code++) begin
      for (int i = 0; i < WBR_INPUTS; i++) begin
        pattern[i] = code < 16 ? (i >> (code / 2)) & 1 : 0;
      end
      if (code % 2 == 1) begin
        pattern = ~pattern;
      end
      pin_force = pattern;
      u_tester.capture(1'b0);
      u_tester.shift(1'b0, WBR_CELLS, '0, value_out);
      for (int i = 0; i < WBR_INPUTS; i++) begin
        if (value_out[i] != pattern[i]) begin
          fail($sformatf("WS_EXTEST capture code %0d: input cell %0d holds %0d, pin was %0d", code, i, value_out[i],
                         pattern[i]));
          break;
        end
      end
    end
    pin_force = '0;
    pin_force_on = 0;
    core_clock_run = 1;
    fabric_clock_run = 1;
    u_tester.load_instruction(WS_BYPASS);

    note("reset the core and fabric after the wrapper drove the pins");
    monitors(1);
    u_ahb.enable = 0;
    fabric_reset();
    u_ahb.enable = 1;
    core_reset();
    warm(0, 16, 1, 0);
    drain();

    note("WS_INTEST: AHB writes from the input cells reach the registers");
    monitors(0);
    u_tester.load_instruction(WS_PRELOAD);
    u_tester.capture(1'b0);
    u_tester.shift(1'b0, WBR_CELLS, '0, value_out);
    outputs = value_out[WBR_CELLS-1:WBR_INPUTS];
    apply_inputs(outputs, ahb_inputs(1'b0, 0, 1'b0, 32'd0));
    u_tester.load_instruction(WS_INTEST);
    address = '{tenant_register(7, REG_FILL_BUCKET), tenant_register(7, REG_WB_BUCKET)};
    written = '{32'h0000_5AA5, 32'h0000_A55A};

    // The held address phase repeats the same write until the next update takes the select away
    for (int i = 0; i < 2; i++) begin
      apply_inputs(outputs, ahb_inputs(1'b1, address[i], 1'b1, written[i]));
      repeat (60) @(posedge test_clk);
      apply_inputs(outputs, ahb_inputs(1'b0, address[i], 1'b1, written[i]));
      repeat (30) @(posedge test_clk);
    end
    u_tester.load_instruction(WS_BYPASS);
    monitors(1);
    for (int i = 0; i < 2; i++) begin
      void'(model.register_write(address[i], written[i]));
      model.register_done();
      reg_check(address[i]);
      reg_write(address[i], 32'h0000_10FF);
    end
    functional_check("after WS_INTEST");
    drain();
  endtask

  // Random traffic over a small line pool
  task automatic test_random();
    note("random quotas, buckets, classes and reserves");
    for (int t = 0; t < TENANTS; t++) begin
      int reserve = $urandom_range(4);
      reg_write(tenant_register(t, REG_WAY_QUOTA), 3 + $urandom_range(13));
      reg_write(tenant_register(t, REG_FILL_BUCKET), {8'(2 + $urandom_range(14)), 8'(24 + $urandom_range(231))});
      reg_write(tenant_register(t, REG_WB_BUCKET), {8'(2 + $urandom_range(14)), 8'(24 + $urandom_range(231))});
      reg_write(tenant_register(t, REG_MEM_CLASS), $urandom_range(15));
      reg_write(tenant_register(t, REG_MSHR_RESERVE), reserve);
    end
    check_all_registers();

    note("random traffic with credit stalls");
    credit_toggle_run = 1;
    fork
      toggle_credits();
      begin
        traffic(4000, 0, 3, 24, 35);
        credit_toggle_run = 0;
      end
      while (credit_toggle_run) begin
        wait_core(200);
        check_status(0);
      end
    join
    drain();
  endtask

  // Counterexamples of the protocol models, each from a fresh core reset
  function automatic longint accept_cycle_of(int id);
    if (model.requests.exists(id)) begin
      return model.requests[id].accept_cycle;
    end
    if (model.results.exists(id)) begin
      return model.results[id].accept_cycle;
    end
    return -1;
  endfunction

  task automatic expect_back_to_back(int first, int second, string what);
    longint first_cycle = accept_cycle_of(first);
    longint second_cycle = accept_cycle_of(second);
    if (first_cycle < 0 || second_cycle != first_cycle + 1) begin
      fail($sformatf("%s: requests accepted at cycles %0d and %0d, not back to back", what, first_cycle,
                     second_cycle));
    end
  endtask

  task automatic wait_credits_spent(int limit = 200);
    int waited = 0;
    while (u_partition.dut_credits > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("slice still holds %0d partition credits", u_partition.dut_credits));
        return;
      end
    end
  endtask

  task automatic test_protocol();
    longint unsigned line_a = make_line(0, 1);
    longint unsigned line_b = make_line(0, 2);
    longint unsigned line_hit = make_line(1, 1);
    int id;
    int a;
    int b;
    int x;
    int y;
    int entry;
    int entry_a;
    int fills;
    int evicts;
    int requests_of_a;
    longint release_cycle_fills;

    // Case protocol_fill_before_evict.txt
    note("P1: the FILL of an entry waits for the EVICT of its dirty victim");
    reg_write(tenant_register(0, REG_WAY_QUOTA), 1);
    serial(line_a, 0, 0, id);
    serial(line_a, 0, 1, id);
    expect_merged(id, 0, "write of A");
    serial(line_hit, 1, 0, id);

    // Hold the grant of B until the partition credits are spent
    reg_write(REG_TENANT_HOLD, 32'h01);
    b = send(line_b, 0, 0);
    wait_core(30);
    u_partition.hold = 1;
    for (int i = 0; i < 8; i++) begin
      void'(send(line_hit, 1, 0));
    end
    wait_credits_spent();
    note($sformatf("partition credits spent, %0d commands so far", u_partition.commands));
    u_memory.latency_min = 1;
    u_memory.latency_max = 2;
    u_memory.fill_before_writeback = 1;
    reg_write(REG_TENANT_HOLD, 0);
    wait_fill_returned(line_b, 400);
    entry = model.entry_of(line_b);
    wait_core(20);
    if (entry < 0 || !model.entries[entry].dirty_victim) begin
      fail($sformatf("grant of B (entry %0d) has no dirty victim", entry));
    end else if (model.entries[entry].evict_seen || model.entries[entry].fill_command_seen) begin
      fail("a command of B's entry left without a partition credit");
    end else begin
      evicts = model.count_evicts;
      fills = model.count_fills;
      u_partition.single_returns = 1;
      wait_core(30);
      note($sformatf("one credit returned: %0d EVICT and %0d FILL commands of entry %0d", model.count_evicts - evicts,
                     model.count_fills - fills, entry));
      if (!model.entries[entry].evict_seen || model.entries[entry].fill_command_seen) begin
        fail($sformatf("the single credit went to the FILL of entry %0d or to no command: evict %0d fill %0d", entry,
                       model.entries[entry].evict_seen, model.entries[entry].fill_command_seen));
      end
    end
    u_partition.hold = 0;
    u_partition.single_returns = 0;
    wait_answered(b);
    drain();
    u_memory.fill_before_writeback = 0;

    // The partition checks the data of A read back from memory
    a = send(line_a, 2, 0);
    wait_answered(a);
    expect_merged(a, 1, "read of A after its writeback");
    drain();
    covered("P1");

    // Case protocol_stale_victim.txt
    note("P2: a lookup of a dirty victim one cycle after the allocation that evicts it");
    core_reset();
    reg_write(tenant_register(0, REG_WAY_QUOTA), 1);
    serial(line_a, 0, 0, id);
    serial(line_a, 0, 1, id);
    reg_write(REG_TENANT_HOLD, 32'h01);
    requests_of_a = model.fill_request_count(line_a);
    b = send(line_b, 0, 0);
    a = send(line_a, 1, 0);
    wait_core(300);
    expect_back_to_back(b, a, "P2");
    if (model.fill_request_count(line_a) != requests_of_a) begin
      fail("fill request for A while its dirty copy waits for the held grant of B");
    end
    if (model.answered(a)) begin
      fail("read of A answered while its dirty copy waits for the writeback");
    end
    reg_write(REG_TENANT_HOLD, 0);
    wait_answered(b);
    wait_answered(a);
    expect_merged(a, 1, "read of A after its writeback");
    if (model.fill_request_count(line_a) != requests_of_a + 1) begin
      fail($sformatf("%0d fill requests for A after the writeback, expected 1",
                     model.fill_request_count(line_a) - requests_of_a));
    end
    drain();
    covered("P2");

    // Case protocol_stale_way.txt
    note("P3: a second allocation of a way one cycle after it was allocated");
    core_reset();
    for (int tag = 1; tag <= WAYS; tag++) begin
      void'(send(make_line(0, tag), 2, 0));
    end
    drain();
    u_memory.hold_fills = 1;
    for (int i = 0; i < WAYS - 1; i++) begin
      void'(send(make_line(0, 17 + i), 2 + i % 6, 0));
    end
    for (int i = 0; i < WAYS - 1; i++) begin
      wait_fill_requested(make_line(0, 17 + i));
    end
    wait_core(20);
    x = send(make_line(0, 40), 0, 0);
    y = send(make_line(0, 41), 1, 0);
    wait_core(300);
    expect_back_to_back(x, y, "P3");
    if (!model.fill_requested(make_line(0, 40))) begin
      fail("X took no way while one way of the set was not held");
    end
    if (model.fill_requested(make_line(0, 41))) begin
      fail("Y was granted while every way of the set is held");
    end
    release_cycle_fills = cycle;
    u_memory.hold_fills = 0;
    wait_answered(x);
    wait_answered(y);
    entry = model.entry_of(make_line(0, 41));
    if (entry >= 0 && model.entries[entry].grant_cycle <= release_cycle_fills) begin
      fail("Y was granted before any entry of the set was freed");
    end
    drain();
    covered("P3");

    // Case protocol_fill_data_reuse.txt
    note("P4: fill data of an entry that is freed and granted again before its FILL runs");
    core_reset();
    u_memory.latency_min = 1;
    u_memory.latency_max = 2;
    u_partition.execute_hold = 1;
    a = send(line_a, 0, 0);
    wait_answered(a);
    entry_a = model.entry_of(line_a);
    wait_core(10);
    b = send(line_b, 0, 0);
    wait_answered(b);
    entry = model.entry_of(line_b);
    wait_core(10);
    note($sformatf("A took entry %0d and B entry %0d; %0d commands wait in the partition", entry_a, entry,
                   u_partition.waiting.size()));
    if (entry != entry_a) begin
      fail($sformatf("B took entry %0d, not the freed entry %0d of A, so the case is not reached", entry, entry_a));
    end
    if (u_partition.fill_data_count(entry_a) != 2) begin
      fail($sformatf("entry %0d holds %0d fill data items before its FILLs run, expected 2", entry_a,
                     u_partition.fill_data_count(entry_a)));
    end
    u_partition.execute_hold = 0;
    wait_core(20);
    void'(send(line_a, 1, 0));
    void'(send(line_b, 1, 0));
    drain();
    u_memory.latency_min = 20;
    u_memory.latency_max = 60;
    covered("P4");
  endtask

  // Scan shift workload for power
  localparam int LONGEST_CHAIN = 623;
  localparam int STEADY_GROUP_EDGES = 200;
  localparam int CAPTURE_GROUP_EDGES = 2;

  bit output_watch = 0;
  bit [149:0] held_outputs;

  always @(posedge test_clk) begin
    if (output_watch) begin
      #1;
      if (output_watch && pin_outputs != held_outputs) begin
        fail($sformatf("functional output moved while test_mode is high: dp_cmd_valid %0d mem_req_valid %0d, cells %h, held %h",
                       dp_cmd_valid, mem_req_valid, pin_outputs ^ held_outputs, held_outputs));
      end
    end
  end

  task automatic stop_clocks();
    core_clock_run = 0;
    fabric_clock_run = 0;
    test_clock_run = 0;
    #(test_period * 2);
    if (core_clk || fabric_clk || test_clk) begin
      fail("a clock did not stop low");
    end
  endtask

  // Shift random bits into every chain on the given number of test_clk edges, checking the phase after each
  task automatic shift_random(int edges);
    for (int i = 0; i < edges; i++) begin
      u_tester.test_si = 16'($urandom);
      @(posedge test_clk);
      #0.5;
      if (test_phase != 2'((i + 1) % SCAN_GROUPS)) begin
        fail($sformatf("test_phase %0d after %0d shift edges of the capture workload", test_phase, i + 1));
      end
      @(negedge test_clk);
    end
  endtask

  task automatic test_shift_power();
    int shift_cycles = SCAN_GROUPS * (LONGEST_CHAIN + STEADY_GROUP_EDGES);
    int fill_cycles = SCAN_GROUPS * LONGEST_CHAIN;
    longint start_ns;
    longint end_ns;
    longint capture_start_ns;
    longint capture_end_ns;
    logic pattern;
    int id;

    note("traffic, then the idle outputs captured into the WBR");
    warm(0, 16, 1, 0);
    drain();
    u_tester.load_instruction(WS_PRELOAD);
    u_tester.capture(1'b0);
    u_tester.update(1'b0);

    note("stop every clock, raise test_mode and load WP_INTEST");
    monitors(0);
    stop_clocks();
    u_tester.test_mode = 1'b1;
    held_outputs = pin_outputs;
    output_watch = 1;
    #(test_period);
    test_clock_run = 1;
    u_tester.load_instruction(WP_INTEST);
    if (dp_cmd_valid || mem_req_valid) begin
      fail($sformatf("WBR holds dp_cmd_valid %0d and mem_req_valid %0d, captured from an idle core", dp_cmd_valid,
                     mem_req_valid));
    end
    @(posedge test_clk);
    #0.5;
    if (test_phase != 0) begin
      fail($sformatf("test_phase %0d with test_se low", test_phase));
    end

    note($sformatf("shift 0101 into every chain for %0d test_clk cycles", shift_cycles));
    @(negedge test_clk);
    u_tester.test_se = 1'b1;
    pattern = 1'b0;
    for (int i = 0; i < shift_cycles; i++) begin
      if (i % SCAN_GROUPS == 0) begin
        u_tester.test_si = {SCAN_CHAINS{pattern}};
        pattern = ~pattern;
      end
      if (i == fill_cycles) begin
        start_ns = longint'($realtime);
      end
      @(posedge test_clk);
      #0.5;
      if (test_phase != 2'((i + 1) % SCAN_GROUPS)) begin
        fail($sformatf("test_phase %0d after %0d shift edges", test_phase, i + 1));
      end
      @(negedge test_clk);
    end
    end_ns = longint'($realtime);
    $display("FIGURE shift_window_start_ns %0d", start_ns);
    $display("FIGURE shift_window_end_ns %0d", end_ns);
    note($sformatf("steady window of %0d group edges, %0d ns", (shift_cycles - fill_cycles) / SCAN_GROUPS,
                   end_ns - start_ns));

    note($sformatf("capture workload: %0d load edges of each group, one capture edge, %0d unload edges",
                   CAPTURE_GROUP_EDGES, CAPTURE_GROUP_EDGES));
    capture_start_ns = longint'($realtime);
    shift_random(SCAN_GROUPS * CAPTURE_GROUP_EDGES);

    // Capture on the one edge with test_se low, which reaches every group
    u_tester.test_se = 1'b0;
    u_tester.test_si = '0;
    @(posedge test_clk);
    #0.5;
    if (test_phase != 0) begin
      fail($sformatf("test_phase %0d after the capture edge", test_phase));
    end
    @(negedge test_clk);
    u_tester.test_se = 1'b1;

    shift_random(SCAN_GROUPS * CAPTURE_GROUP_EDGES);
    capture_end_ns = longint'($realtime);
    $display("FIGURE capture_window_start_ns %0d", capture_start_ns);
    $display("FIGURE capture_window_end_ns %0d", capture_end_ns);

    note("drop test_se, then test_mode with every clock stopped");
    u_tester.test_se = 1'b0;
    u_tester.test_si = '0;
    @(posedge test_clk);
    #0.5;
    if (test_phase != 0) begin
      fail($sformatf("test_phase %0d after an edge with test_se low", test_phase));
    end
    @(negedge test_clk);
    stop_clocks();
    u_tester.test_mode = 1'b0;
    #(test_period);
    output_watch = 0;
    core_clock_run = 1;
    fabric_clock_run = 1;
    test_clock_run = 1;

    note("reset every domain after scan");
    test_reset();
    repeat (3) @(posedge test_clk);
    fabric_reset();
    #(core_period * 0.37);
    core_rst_n = 1'b0;
    wait_core(4);
    monitors(1);
    u_ahb.enable = 0;
    wait_core(4);
    #(core_period * 0.41);
    core_rst_n = 1'b1;
    wait_ready();
    u_ahb.enable = 1;
    serial(make_line(3, 1), 2, 0, id);
    expect_merged(id, 1, "first read after the core reset");
    serial(make_line(3, 1), 3, 1, id);
    expect_merged(id, 0, "write after the fill");
    drain();
  endtask

  // March lengths from the start update. With the core clock stopped at the update and then stepped, the done flag
  // of a macro of N rows must rise on core edge 10N + 8: two start synchronizer stages and the launch register, then
  // March C- with 10 operations per row, its start cycle and four drain cycles.
  localparam int MBIST_LAUNCH_EDGES = 3;
  localparam int MBIST_MARCH_EXTRA = 5;

  function automatic int macro_rows(int macro);
    return macro < 4 ? 256 : macro < 6 ? 128 : 64;
  endfunction

  task automatic test_mbist_lengths();
    localparam int CHUNK = 32;
    bit [MACROS-1:0] done;
    bit [MACROS-1:0] failed;
    bit [MACROS-1:0] seen;
    int edges;
    int chunk_end[$];
    int done_edge[MACROS];

    note("March lengths: find the done flags in chunks of 32 core edges");
    u_tester.load_instruction(WS_MBIST);
    mbist_stepped_start();
    edges = 0;
    seen = '0;
    while (seen != '1 && edges < 5000) begin
      core_edges(CHUNK);
      edges += CHUNK;
      mbist_read_stopped(done, failed);
      if ((done & ~seen) != 0) begin
        chunk_end.push_back(edges);
      end
      seen |= done;
    end
    if (seen != '1) begin
      fail($sformatf("March lengths: done %b after %0d core edges", seen, edges));
    end

    note("March lengths: step each of those chunks edge by edge in a second run");
    mbist_stepped_start();
    edges = 0;
    foreach (done_edge[m]) begin
      done_edge[m] = -1;
    end
    foreach (chunk_end[c]) begin
      core_edges(chunk_end[c] - CHUNK - edges);
      edges = chunk_end[c] - CHUNK;
      while (edges < chunk_end[c]) begin
        core_edges(1);
        edges++;
        mbist_read_stopped(done, failed);
        for (int m = 0; m < MACROS; m++) begin
          if (done[m] && done_edge[m] < 0) begin
            done_edge[m] = edges;
          end
        end
      end
    end

    // compare each flag with the March length of its macro
    for (int m = 0; m < MACROS; m++) begin
      int expected = MBIST_LAUNCH_EDGES + 10 * macro_rows(m) + MBIST_MARCH_EXTRA;
      note($sformatf("macro %0d (%0d rows) done at core edge %0d of the run", m, macro_rows(m), done_edge[m]));
      if (done_edge[m] != expected) begin
        fail($sformatf("macro %0d done at core edge %0d after the start update, March C- on %0d rows gives %0d", m,
                       done_edge[m], macro_rows(m), expected));
      end
    end
    if (failed != 0) begin
      fail($sformatf("stepped run: fail %b", failed));
    end

    note("core reset after MBIST, then traffic");
    core_clock_run = 1;
    mbist_write(1'b0);
    u_tester.load_instruction(WS_BYPASS);
    core_reset();
    warm(0, 16, 1, 0);
    traffic(200, 0, 8, 20, 30);
    drain();
  endtask

  // Scan group edges. With test_mode high and test_se low every group clock must pass the same test_clk edge, so a
  // read miss served on test_clk must show at the ports the edge counts of the same miss on core_clk. The pins
  // change a quarter period after each rising edge, so a group that took the falling edge would see them early.
  function automatic bit [WBR_INPUTS-1:0] idle_pins();
    bit [WBR_INPUTS-1:0] pins = '0;
    pins[WBR_INPUTS-1] = 1'b1;
    return pins;
  endfunction

  task automatic group_edge(bit on_test_clock);
    if (on_test_clock) begin
      @(posedge test_clk);
      #(test_period / 4.0);
    end else begin
      @(posedge core_clk);
      #(core_period / 4.0);
    end
  endtask

  // Send one read miss from the pins and return its fill two edges after the fill request. Events are counted in
  // edges from the accept edge: fill request, FILL command, READ command, fill credit.
  localparam int GROUP_EVENTS = 4;
  localparam string GROUP_EVENT_NAME[GROUP_EVENTS] = '{"fill request", "FILL command", "READ command",
                                                       "fill credit"};

  task automatic group_miss(bit on_test_clock, int set, output int event_edge[GROUP_EVENTS]);
    longint unsigned line = make_line(set, 'h2A5 + set);
    bit [WBR_INPUTS-1:0] request = idle_pins();
    int entry = 0;
    bit [1:0] kind;

    foreach (event_edge[e]) begin
      event_edge[e] = -1;
    end
    request[0] = 1'b1;
    request[1 +: 64] = {18'('h3F000 + set), 4'hF, 1'b0, 3'd0, line[LINE_BITS-1:0]};
    pin_force = idle_pins();
    group_edge(on_test_clock);
    if (!xbar_req_ready) begin
      fail($sformatf("scan group edges: xbar_req_ready low before the miss to set %0d", set));
      return;
    end
    pin_force = request;
    group_edge(on_test_clock);
    pin_force = idle_pins();

    for (int k = 1; k <= 300; k++) begin
      bit all_seen = 1;
      foreach (event_edge[e]) begin
        all_seen &= event_edge[e] >= 0;
      end
      if (all_seen) begin
        break;
      end
      group_edge(on_test_clock);
      kind = dp_cmd_data[CMD_SET_LSB-1:CMD_KIND_LSB];
      if (mem_req_valid && !mem_req_data[MREQ_KIND_BIT] && event_edge[0] < 0) begin
        event_edge[0] = k;
        entry = int'(mem_req_data[MREQ_TENANT_LSB-1:MREQ_ENTRY_LSB]);
      end
      if (dp_cmd_valid && kind == CMD_FILL && event_edge[1] < 0) begin
        event_edge[1] = k;
      end
      if (dp_cmd_valid && kind == CMD_READ && event_edge[2] < 0) begin
        event_edge[2] = k;
      end
      if (mem_fill_credit && event_edge[3] < 0) begin
        event_edge[3] = k;
      end
      pin_force = idle_pins();
      if (event_edge[0] >= 0 && k == event_edge[0] + 2) begin
        pin_force[67] = 1'b1;
        pin_force[68 +: 16] = {line[9:0], 6'(entry)};
      end
    end
  endtask

  task automatic test_group_edges();
    int core_edge[GROUP_EVENTS];
    int test_edge[GROUP_EVENTS];

    note("scan group edges: a read miss served from the pins on core_clk");
    drain();
    u_tester.load_instruction(WS_BYPASS);
    monitors(0);
    pin_force = idle_pins();
    pin_force_on = 1;
    group_miss(1'b0, 200, core_edge);

    note("scan group edges: the same miss on test_clk with test_mode high and test_se low");
    stop_clocks();
    u_tester.test_mode = 1'b1;
    u_tester.test_se = 1'b0;
    #(test_period);
    test_clock_run = 1;
    group_miss(1'b1, 201, test_edge);

    for (int e = 0; e < GROUP_EVENTS; e++) begin
      note($sformatf("%s %0d edges after the accept on core_clk, %0d on test_clk", GROUP_EVENT_NAME[e],
                     core_edge[e], test_edge[e]));
      if (core_edge[e] < 0 || test_edge[e] != core_edge[e]) begin
        fail($sformatf("scan group edges: %s %0d test_clk edges after the accept with test_mode high, %0d core_clk edges with it low",
                       GROUP_EVENT_NAME[e], test_edge[e], core_edge[e]));
      end
    end

    note("leave test_mode with every clock stopped and reset every domain");
    stop_clocks();
    u_tester.test_mode = 1'b0;
    pin_force_on = 0;
    #(test_period);
    core_clock_run = 1;
    fabric_clock_run = 1;
    test_clock_run = 1;
    test_reset();
    repeat (3) @(posedge test_clk);
    fabric_reset();
    #(core_period * 0.37);
    core_rst_n = 1'b0;
    wait_core(4);
    monitors(1);
    u_ahb.enable = 0;
    wait_core(4);
    #(core_period * 0.41);
    core_rst_n = 1'b1;
    wait_ready();
    u_ahb.enable = 1;
    warm(0, 16, 1, 0);
  endtask

  // Run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    configure(test_name);
    bring_up();
    case (test_name)
      "basic": test_basic();
      "workload": test_workload();
      "merges": test_merges();
      "qos": begin
        test_qos();
        test_hold();
      end
      "ordering": test_ordering();
      "resets": begin
        test_resets();
        test_hold_resets();
      end
      "ahb": begin
        test_ahb();
        test_hold_stall();
        test_settings();
      end
      "settings": test_settings();
      "victim_walk": victim_walk();
      "wrapper": begin
        test_wrapper();
        test_boundary();
        test_group_edges();
      end
      "mbist": begin
        test_mbist();
        test_mbist_lengths();
      end
      "random": test_random();
      "protocol": test_protocol();
      "shift_power": test_shift_power();
      "mbist_faults": test_mbist_faults();
      "boundary": test_boundary();
      "hold": test_hold();
      "hold_resets": test_hold_resets();
      "hold_stall": test_hold_stall();
      "mbist_lengths": test_mbist_lengths();
      "group_edges": test_group_edges();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    if (core_rst_n && monitor_on) begin
      check_counters();
      check_status(1);
    end
    finish_run();
  end

endmodule
