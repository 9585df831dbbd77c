--- a/rtl/ainslie_l2.sv
+++ b/rtl/ainslie_l2.sv
@@ -108,6 +108,7 @@
   logic [39:0] way_quota;
   logic [47:0] mshr_reserve;
   logic [31:0] mem_class;
+  logic [7:0]  tenant_hold;
   logic        init_done;
   logic [5:0]  mshrs_in_use;
   logic [4:0]  queued_in_use;
@@ -327,6 +328,7 @@
     .way_quota           (way_quota),
     .mshr_reserve        (mshr_reserve),
     .mem_class           (mem_class),
+    .tenant_hold         (tenant_hold),
     .init_done           (init_done),
     .mshrs_in_use        (mshrs_in_use),
     .queued_in_use       (queued_in_use),
@@ -378,6 +380,7 @@
     .way_quota        (way_quota),
     .mshr_reserve     (mshr_reserve),
     .mem_class        (mem_class),
+    .tenant_hold      (tenant_hold),
     .init_done        (init_done),
     .mshrs_in_use     (mshrs_in_use),
     .queued_in_use    (queued_in_use),
--- a/rtl/l2_ahb.sv
+++ b/rtl/l2_ahb.sv
@@ -56,9 +56,10 @@
   // data-phase cycle already carries the wait state or the first ERROR cycle
   assign transfer = hsel && htrans[1] && hready;
   assign accept = transfer && (state == IDLE || state == ERROR_SECOND);
-  assign global_map = (haddr[11:5] == 7'h00) && (haddr[4:2] <= 3'd4);
+  // global words 0 to 5 are mapped; CONTROL (4) and TENANT_HOLD (5) are writable
+  assign global_map = (haddr[11:5] == 7'h00) && (haddr[4:2] <= 3'd5);
   assign tenant_map = (haddr[11:8] == 4'h1);
-  assign read_only = global_map ? (haddr[4:2] != 3'd4) : (haddr[4:2] >= 3'd5);
+  assign read_only = global_map ? (haddr[4:2] < 3'd4) : (haddr[4:2] >= 3'd5);
   assign decode_error = (hsize != 3'd2)
                      || (haddr[1:0] != 2'd0)
                      || !(global_map || tenant_map)
--- a/rtl/l2_core.sv
+++ b/rtl/l2_core.sv
@@ -29,6 +29,7 @@
   input  logic [39:0] way_quota,
   input  logic [47:0] mshr_reserve,
   input  logic [31:0] mem_class,
+  input  logic [7:0]  tenant_hold,
   // status and counter events
   output logic        init_done,
   output logic [5:0]  mshrs_in_use,
@@ -394,6 +395,7 @@
     .wb_burst      (wb_burst),
     .mshr_reserve  (mshr_reserve),
     .mem_class     (mem_class),
+    .tenant_hold   (tenant_hold),
     .mem_req_credit(mem_req_credit),
     .push_valid    (allocate),
     .push_tenant   (tenant_l3),
--- a/rtl/l2_qos_arbiter.sv
+++ b/rtl/l2_qos_arbiter.sv
@@ -12,6 +12,8 @@
   input  logic [63:0] wb_burst,
   input  logic [47:0] mshr_reserve,
   input  logic [31:0] mem_class,
+  // grant hold, one bit per tenant
+  input  logic [7:0]  tenant_hold,
   // memory request credits
   input  logic        mem_req_credit,
   // queued entries from L3
@@ -149,7 +151,8 @@
       tokens_ready = fill_tokens[t] != 8'd0 && (!head_dirty[t] || wb_tokens[t] != 8'd0);
       mshr_ready = tenant_use[t] < reserve[t] || borrow_allowed;
       credit_ready = head_dirty[t] ? credits >= 5'd2 && evict_room : credits != 5'd0;
-      eligible[t] = depth[t] != 2'd0 && tokens_ready && mshr_ready && credit_ready;
+      // A held tenant's queue counts as empty here only: its entries stay queued in order.
+      eligible[t] = (depth[t] != 2'd0 && !tenant_hold[t]) && tokens_ready && mshr_ready && credit_ready;
     end
     if (in_use >= 6'(MSHR_ENTRIES) || east_blocked) begin
       eligible = '0;
--- a/rtl/l2_registers.sv
+++ b/rtl/l2_registers.sv
@@ -20,6 +20,7 @@
   output logic [39:0] way_quota,
   output logic [47:0] mshr_reserve,
   output logic [31:0] mem_class,
+  output logic [7:0]  tenant_hold,
   input  logic        init_done,
   input  logic [5:0]  mshrs_in_use,
   input  logic [4:0]  queued_in_use,
@@ -41,6 +42,7 @@
   localparam logic [2:0] WORD_STATUS = 3'd2;
   localparam logic [2:0] WORD_FILL_CHECK = 3'd3;
   localparam logic [2:0] WORD_CONTROL = 3'd4;
+  localparam logic [2:0] WORD_TENANT_HOLD = 3'd5;
 
   // tenant words
   localparam logic [2:0] WORD_FILL_BUCKET = 3'd0;
@@ -148,7 +150,7 @@
     end
   end
 
-  assign global_select = (word[9:3] == 7'h00) && (word[2:0] <= WORD_CONTROL);
+  assign global_select = (word[9:3] == 7'h00) && (word[2:0] <= WORD_TENANT_HOLD);
   assign tenant_select = (word[9:6] == 4'h1);
   assign tenant = word[5:3];
   assign offset = word[2:0];
@@ -171,6 +173,7 @@
         WORD_CONFIG: global_read <= CONFIG_VALUE;
         WORD_STATUS: global_read <= {4'd0, replay_in_use, 3'd0, queued_in_use, 2'd0, mshrs_in_use, 7'd0, tags_ready};
         WORD_FILL_CHECK: global_read <= fill_check_errors;
+        WORD_TENANT_HOLD: global_read <= {24'd0, tenant_hold};
         default: global_read <= 32'd0;
       endcase
       reserve_others <= reserve_total - SUM_BITS'(mshr_reserve_reg[tenant]);
@@ -192,7 +195,7 @@
   endfunction
 
   // check the write against the access rules
-  assign read_only = global_select ? (offset != WORD_CONTROL) : (offset >= WORD_HITS);
+  assign read_only = global_select ? (offset < WORD_CONTROL) : (offset >= WORD_HITS);
   assign quota_bad = tenant_select
                   && (offset == WORD_WAY_QUOTA)
                   && ((wdata[4:0] == 5'd0) || (wdata[4:0] > 5'd16));
@@ -219,6 +222,16 @@
 
   assign clear_counters = commit && global_select && (offset == WORD_CONTROL) && wdata[0];
 
+  // Grant hold. Either reset clears it, so that a fabric reset alone leaves no hold that its
+  // writer no longer knows of. The write lands on the edge at which the acknowledge rises.
+  always_ff @(posedge clk) begin
+    if (!handshake_rst_n) begin
+      tenant_hold <= '0;
+    end else if (commit && global_select && (offset == WORD_TENANT_HOLD)) begin
+      tenant_hold <= wdata[7:0];
+    end
+  end
+
   // tenant configuration
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/tb/ainslie_l2_tb.sv
+++ b/tb/ainslie_l2_tb.sv
@@ -18,6 +18,8 @@
   localparam int REG_STATUS = 'h008;
   localparam int REG_FILL_CHECK_ERRORS = 'h00C;
   localparam int REG_CONTROL = 'h010;
+  localparam int REG_TENANT_HOLD = 'h014;
+  localparam int REG_FIRST_UNMAPPED = 'h018;
   localparam int REG_FILL_BUCKET = 'h00;
   localparam int REG_WB_BUCKET = 'h04;
   localparam int REG_WAY_QUOTA = 'h08;
@@ -27,6 +29,10 @@
   localparam int REG_MISSES = 'h18;
   localparam int REG_MERGES = 'h1C;
 
+  // Core cycles after the OKAY of a TENANT_HOLD write in which the grant of its acknowledge edge may still leave
+  localparam int HOLD_GRACE_CYCLES = 8;
+  localparam int HOLD_SWEEP_OFFSETS = 18;
+
   // Clocks
   real core_period = 1.176;
   real fabric_period = 2.0;
@@ -278,6 +284,11 @@
     core_reset_edges = 0;
   end
 
+  // A fabric reset clears TENANT_HOLD as well
+  always @(negedge fabric_rst_n) begin
+    model.fabric_reset();
+  end
+
   // Port trace from the cycle given by +trace
   longint trace_from = -1;
 
@@ -318,6 +329,7 @@
   always @(posedge core_clk) begin
     cycle++;
     model.cycle = cycle;
+    model.now = $realtime;
     if (!core_rst_n) begin
       core_reset_edges++;
     end
@@ -498,6 +510,9 @@
     bit expected_error = model.register_write(address, data);
     u_ahb.access(1'b1, 12'(address), 3'd2, data, rdata, error, abandoned);
     model.register_done();
+    if (address == REG_TENANT_HOLD && !error && !abandoned) begin
+      model.hold_applied(u_ahb.last_done_time, HOLD_GRACE_CYCLES * core_period);
+    end
     if (abandoned) begin
       fail($sformatf("write of 0x%03h abandoned", address));
     end else if (error != expected_error) begin
@@ -1570,6 +1585,651 @@
     covered("S5");
   endtask
 
+  // Tenant grant hold
+  function automatic int held_outstanding(int tenant);
+    int count = 0;
+    foreach (model.requests[id]) begin
+      if (model.requests[id].tenant == tenant) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  // Send random traffic of the tenants outside skip
+  task automatic traffic_except(int count, int first_set, int sets, int tags, int write_percent, bit [7:0] skip);
+    for (int i = 0; i < count && !traffic_stop; i++) begin
+      int set = first_set + $urandom_range(sets - 1);
+      int tag = 1 + $urandom_range(tags - 1);
+      int tenant = $urandom_range(TENANTS - 1);
+      bit write = $urandom_range(99) < write_percent;
+      while (skip[tenant]) begin
+        tenant = (tenant + 1) % TENANTS;
+      end
+      while (u_xbar.queue.size() > 3 || !core_rst_n) begin
+        @(posedge core_clk);
+      end
+      void'(send(make_line(set, tag), tenant, write, 1 + $urandom_range(14)));
+      traffic_sent++;
+      @(posedge core_clk);
+    end
+  endtask
+
+  // Count a tenant's grants at the east port after a given time
+  function automatic int grants_after(int tenant, realtime after);
+    int count = 0;
+    foreach (model.grant_times[tenant][i]) begin
+      if (model.grant_times[tenant][i] > after) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  // Compare a tenant's fill requests from grant number first on with the lines in queue order
+  task automatic expect_grant_order(int tenant, int first, longint unsigned lines[$], string what);
+    for (int i = 0; i < lines.size(); i++) begin
+      if (first + i >= model.grant_lines[tenant].size()) begin
+        fail($sformatf("%s: tenant %0d has %0d grants, line %h not granted", what, tenant,
+                       model.grant_lines[tenant].size() - first, lines[i]));
+        return;
+      end
+      if (model.grant_lines[tenant][first + i] != lines[i]) begin
+        fail($sformatf("%s: grant %0d of tenant %0d after the clear is line %h, queue order gives %h", what, i,
+                       tenant, model.grant_lines[tenant][first + i], lines[i]));
+        return;
+      end
+    end
+  endtask
+
+  // Check that no request is admitted while others wait at the crossbar
+  task automatic expect_no_admission(int cycles, string what);
+    int accepted = model.count_accepted;
+    int ready_cycles = 0;
+    if (u_xbar.idle()) begin
+      fail($sformatf("%s: no request waits at the crossbar", what));
+    end
+    repeat (cycles) begin
+      @(posedge core_clk);
+      if (xbar_req_ready) begin
+        ready_cycles++;
+      end
+    end
+    note($sformatf("%s: %0d requests accepted and xbar_req_ready high in %0d of %0d cycles", what,
+                   model.count_accepted - accepted, ready_cycles, cycles));
+    if (model.count_accepted != accepted || ready_cycles != 0) begin
+      fail($sformatf("%s: %0d requests admitted, xbar_req_ready high in %0d cycles", what,
+                     model.count_accepted - accepted, ready_cycles));
+    end
+  endtask
+
+  task automatic expect_waiting(int ids[$], string what);
+    foreach (ids[i]) begin
+      if (model.answered(ids[i])) begin
+        fail($sformatf("%s: ID %0d answered", what, ids[i]));
+      end
+    end
+  endtask
+
+  task automatic wait_all_answered(int ids[$], int limit = 4000);
+    foreach (ids[i]) begin
+      wait_answered(ids[i], limit);
+    end
+  endtask
+
+  // Hold one tenant under mixed traffic of all eight tenants
+  task automatic hold_mixed();
+    int held = 5;
+    longint unsigned line_m = make_line(40, 1);
+    longint unsigned held_lines[$];
+    int held_ids[$];
+    int work_ids[$];
+    int m;
+    int first_grant;
+    int gap;
+    realtime clear_okay;
+
+    note("hold: tenant 5 held under mixed traffic of all eight tenants");
+    warm(0, 32, 1, 0);
+    reg_write(tenant_register(held, REG_FILL_BUCKET), 16'h0208);
+
+    // grant one miss with its fill held, then spend the bucket's two tokens
+    u_memory.hold_line[line_m] = 1;
+    m = send(line_m, held, 0);
+    wait_fill_requested(line_m);
+    void'(send(make_line(41, 1), held, 0));
+    void'(send(make_line(42, 1), held, 0));
+    wait_fill_requested(make_line(42, 1), 200);
+    reg_write(REG_TENANT_HOLD, 32'h1 << held);
+    first_grant = model.grants[held];
+
+    // queue two misses and park two more
+    for (int i = 0; i < 4; i++) begin
+      held_lines.push_back(make_line(43 + i, 1));
+      held_ids.push_back(send(held_lines[i], held, 0));
+      wait_core(3);
+    end
+
+    // send hits, write hits and merges into the entry granted before the hold
+    for (int i = 0; i < 8; i++) begin
+      work_ids.push_back(send(make_line(i, 1), held, i % 3 == 0));
+    end
+    work_ids.push_back(send(line_m, held, 0));
+    work_ids.push_back(send(line_m, 2, 1));
+    work_ids.push_back(send(line_m, held, 0));
+    fork
+      traffic_except(500, 50, 40, 6, 30, 8'h1 << held);
+      begin
+        wait_core(150);
+        u_memory.hold_line.delete(line_m);
+      end
+    join
+    wait_all_answered(work_ids);
+    wait_answered(m);
+
+    // wait for every other request while the hold stands
+    begin
+      int waited = 0;
+      while (model.outstanding() > held_ids.size() && waited < 10000) begin
+        @(posedge core_clk);
+        waited++;
+      end
+    end
+    wait_core(100);
+    if (model.outstanding() != held_ids.size() || held_outstanding(held) != held_ids.size()) begin
+      fail($sformatf("hold: %0d requests outstanding, %0d of the held tenant, expected only its %0d misses",
+                     model.outstanding(), held_outstanding(held), held_ids.size()));
+    end
+    expect_waiting(held_ids, "hold: held tenant's misses");
+    if (model.grants[held] != first_grant) begin
+      fail($sformatf("hold: tenant %0d had %0d grants while held", held, model.grants[held] - first_grant));
+    end
+    check_status_exact(0, QUEUED_PER_TENANT, held_ids.size() - QUEUED_PER_TENANT, "hold: held tenant alone");
+    reg_check(REG_TENANT_HOLD);
+
+    // The bucket refilled to its burst of 2 during the hold, so the two queued misses must go out together.
+    note("hold: clear, the queued misses go out in queue order");
+    reg_write(REG_TENANT_HOLD, 0);
+    clear_okay = u_ahb.last_done_time;
+    wait_all_answered(held_ids);
+    expect_grant_order(held, first_grant, held_lines, "hold");
+    if (model.grant_times[held].size() >= first_grant + 2) begin
+      gap = int'(model.grant_cycles[held][first_grant + 1] - model.grant_cycles[held][first_grant]);
+      note($sformatf("hold: first grant %0.1f ns after the clear's OKAY, second %0d cycles later",
+                     model.grant_times[held][first_grant] - clear_okay, gap));
+      if (model.grant_times[held][first_grant] > clear_okay + HOLD_GRACE_CYCLES * core_period) begin
+        fail($sformatf("hold: first grant after the clear came %0.1f ns after its OKAY",
+                       model.grant_times[held][first_grant] - clear_okay));
+      end
+      if (gap > 4) begin
+        fail($sformatf("hold: two tokens refilled during the hold gave grants %0d cycles apart", gap));
+      end
+    end
+    reg_write(tenant_register(held, REG_FILL_BUCKET), 16'h10FF);
+    drain();
+
+    // hold two tenants and clear them one at a time
+    note("hold: tenants 1 and 6 held, then cleared one at a time");
+    held_ids.delete();
+    held_lines.delete();
+    reg_write(REG_TENANT_HOLD, 32'h42);
+    first_grant = model.grants[1] + model.grants[6];
+    for (int i = 0; i < 2; i++) begin
+      held_lines.push_back(make_line(43 + i, 2));
+      held_ids.push_back(send(held_lines[i], 1, 0));
+      held_ids.push_back(send(make_line(45 + i, 2), 6, 1));
+    end
+    traffic_except(300, 50, 40, 6, 30, 8'h42);
+    begin
+      int waited = 0;
+      while (model.outstanding() > held_ids.size() && waited < 10000) begin
+        @(posedge core_clk);
+        waited++;
+      end
+    end
+    wait_core(100);
+    expect_waiting(held_ids, "hold of two tenants");
+    if (model.grants[1] + model.grants[6] != first_grant) begin
+      fail("hold of two tenants: a held tenant was granted");
+    end
+    first_grant = model.grants[1];
+    reg_write(REG_TENANT_HOLD, 32'h40);
+    wait_answered(held_ids[0]);
+    wait_answered(held_ids[2]);
+    expect_grant_order(1, first_grant, held_lines, "hold of two tenants");
+    wait_core(200);
+    if (model.answered(held_ids[1]) || model.answered(held_ids[3])) begin
+      fail("hold of two tenants: tenant 6 granted after only tenant 1 was cleared");
+    end
+    reg_check(REG_TENANT_HOLD);
+    reg_write(REG_TENANT_HOLD, 0);
+    wait_all_answered(held_ids);
+    drain();
+  endtask
+
+  // Stall on the held tenant's own misses
+  task automatic hold_stall_own();
+    int held = 3;
+    longint unsigned lines[$];
+    longint unsigned queued_lines[$];
+    int ids[$];
+    int others[$];
+    int first_grant;
+
+    note("hold stall: tenant 3's own misses fill its queue and then the replay queue");
+    reg_write(REG_TENANT_HOLD, 32'h1 << held);
+    first_grant = model.grants[held];
+    for (int i = 0; i < 14; i++) begin
+      lines.push_back(make_line(100 + i, 1));
+      ids.push_back(send(lines[i], held, i % 4 == 1));
+    end
+    wait_core(200);
+    check_status_exact(0, QUEUED_PER_TENANT, REPLAY_ENTRIES, "hold stall: queue and replay queue full");
+
+    // queue requests of the other tenants at the crossbar
+    for (int i = 0; i < 6; i++) begin
+      others.push_back(send(make_line(i, 1), (held + 1 + i) % TENANTS, i % 2));
+    end
+    others.push_back(send(make_line(120, 1), 0, 0));
+    expect_no_admission(400, "hold stall, own misses");
+    expect_waiting(ids, "hold stall, own misses");
+    expect_waiting(others, "hold stall, own misses");
+    check_status_exact(0, QUEUED_PER_TENANT, REPLAY_ENTRIES, "hold stall: still stalled");
+    reg_check(REG_TENANT_HOLD);
+
+    note("hold stall: clear, the slice recovers");
+    reg_write(REG_TENANT_HOLD, 0);
+    wait_all_answered(ids);
+    wait_all_answered(others);
+    for (int i = 0; i < QUEUED_PER_TENANT; i++) begin
+      queued_lines.push_back(lines[i]);
+    end
+    expect_grant_order(held, first_grant, queued_lines, "hold stall, queued misses");
+    if (model.grants[held] - first_grant != lines.size()) begin
+      fail($sformatf("hold stall: %0d grants for %0d misses of tenant %0d", model.grants[held] - first_grant,
+                     lines.size(), held));
+    end
+    drain();
+    check_status(1);
+  endtask
+
+  // Stall on the dirty victim line of a held tenant's queued miss
+  task automatic hold_stall_victim();
+    int held = 4;
+    longint unsigned line_v = make_line(150, 1);
+    longint unsigned line_n = make_line(150, 2);
+    int id;
+    int n;
+    int first;
+    int merged;
+    int victims[$];
+    int others[$];
+    int waiting[$];
+    int writebacks;
+
+    note("hold stall: accesses to the dirty victim line of tenant 4's queued miss park");
+    reg_write(tenant_register(held, REG_WAY_QUOTA), 1);
+    serial(line_v, held, 1, id);
+    reg_write(REG_TENANT_HOLD, 32'h1 << held);
+    n = send(line_n, held, 0);
+    wait_core(50);
+    check_status_exact(0, 1, 0, "hold stall: miss with a dirty victim queued");
+
+    // park another tenant's access to the victim and merge one into the held entry
+    first = send(line_v, 2, 0);
+    merged = send(line_n, 7, 0);
+    wait_core(300);
+    waiting.push_back(n);
+    waiting.push_back(first);
+    waiting.push_back(merged);
+    expect_waiting(waiting, "hold stall, victim line");
+    check_status_exact(0, 1, 1, "hold stall: access to the victim parked");
+
+    // park further accesses behind it until the replay queue is full
+    for (int i = 0; i < 10; i++) begin
+      int tenant = i % (TENANTS - 1);
+      victims.push_back(send(line_v, tenant >= held ? tenant + 1 : tenant, i % 3 == 0));
+    end
+    wait_core(200);
+    check_status_exact(0, 1, REPLAY_ENTRIES, "hold stall: victim line parked in every replay entry");
+    for (int i = 0; i < 4; i++) begin
+      others.push_back(send(make_line(8 + i, 1), i, 0));
+    end
+    expect_no_admission(400, "hold stall, victim line");
+    expect_waiting(victims, "hold stall, victim line");
+    reg_check(REG_TENANT_HOLD);
+
+    note("hold stall: clear, the victim is written back and the parked accesses go on");
+    writebacks = model.count_writebacks;
+    reg_write(REG_TENANT_HOLD, 0);
+    wait_answered(n);
+    wait_answered(merged);
+    wait_answered(first);
+    wait_all_answered(victims);
+    wait_all_answered(others);
+    expect_merged(merged, 1, "merge into the held entry");
+    expect_merged(first, 1, "read of a line written back");
+    if (model.count_writebacks - writebacks != 1) begin
+      fail($sformatf("hold stall: %0d writebacks for one dirty victim", model.count_writebacks - writebacks));
+    end
+    reg_write(tenant_register(held, REG_WAY_QUOTA), 16);
+    drain();
+    check_status(1);
+  endtask
+
+  // Keep a miss queued by the hold in a chosen table entry while other lookups pass its victim
+  // Entries are taken lowest first here, so misses whose fills are held fill the entries below it. The lookup
+  // just before the access to the victim line allocates with the opposite victim dirty bit.
+  task automatic hold_queued_entry(int entry, bit dirty, int round);
+    int held = 1;
+    longint unsigned line_v = make_line(90 + round, 1);
+    longint unsigned line_n = make_line(90 + round, 2);
+    longint unsigned line_x;
+    longint unsigned blockers[$];
+    int id;
+    int n;
+    int x;
+    int access;
+    int merged;
+    int waiting[$];
+
+    note($sformatf("hold entry: a miss with a %s victim held in entry %0d", dirty ? "dirty" : "clean", entry));
+    reg_write(tenant_register(held, REG_WAY_QUOTA), 1);
+    serial(line_v, held, dirty, id);
+
+    // fill a set with dirty lines for an allocation with a dirty victim
+    if (!dirty) begin
+      for (int tag = 1; tag <= WAYS; tag++) begin
+        void'(send(make_line(95, 10 * round + tag), 3, 1));
+      end
+      drain();
+      line_x = make_line(95, 10 * round + WAYS + 1);
+    end else begin
+      line_x = make_line(96 + round, 1);
+    end
+
+    // take the entries below with misses whose fills are held
+    for (int i = 0; i < entry; i++) begin
+      blockers.push_back(make_line(114 + i, 20 + round));
+      u_memory.hold_line[blockers[i]] = 1;
+      void'(send(blockers[i], (i % (TENANTS - 1)) + (i % (TENANTS - 1) >= held), 0));
+    end
+    foreach (blockers[i]) begin
+      wait_fill_requested(blockers[i]);
+    end
+    wait_core(20);
+
+    reg_write(REG_TENANT_HOLD, 32'h1 << held);
+    n = send(line_n, held, 0);
+    wait_core(40);
+
+    // send the allocation and the victim access one idle cycle apart, then merge into the held miss
+    u_xbar.gap_min = 1;
+    u_xbar.gap_max = 1;
+    x = send(line_x, 3, 0);
+    access = send(line_v, 2, 0);
+    merged = send(line_n, 7, 0);
+    wait_core(20);
+    u_xbar.gap_min = 0;
+    u_xbar.gap_max = 0;
+    wait_core(280);
+
+    // A dirty victim parks its accesses until the writeback; a clean one was replaced and misses at once.
+    waiting.push_back(n);
+    waiting.push_back(merged);
+    if (dirty) begin
+      waiting.push_back(access);
+    end else if (!model.answered(access)) begin
+      fail($sformatf("hold entry %0d: access to the clean victim line of a held miss not answered while held",
+                     entry));
+    end
+    expect_waiting(waiting, $sformatf("hold entry %0d", entry));
+    if (!model.answered(x)) begin
+      fail($sformatf("hold entry %0d: another tenant's miss not answered while the hold stands", entry));
+    end
+
+    reg_write(REG_TENANT_HOLD, 0);
+    wait_answered(n);
+    wait_answered(merged);
+    wait_answered(access);
+    if (model.entry_of(line_n) >= 0) begin
+      note($sformatf("hold entry: the held miss took entry %0d", model.entry_of(line_n)));
+    end
+    expect_merged(merged, 1, "merge into a held miss");
+    if (model.results.exists(merged) && model.results[merged].slot != 1) begin
+      fail($sformatf("hold entry %0d: merge into the held miss took slot %0d", entry, model.results[merged].slot));
+    end
+    foreach (blockers[i]) begin
+      u_memory.hold_line.delete(blockers[i]);
+    end
+    reg_write(tenant_register(held, REG_WAY_QUOTA), 16);
+    drain();
+  endtask
+
+  // Sweep a TENANT_HOLD write over the grants of a steady miss stream
+  task automatic hold_sweep();
+    int held = 6;
+    int sent = 0;
+    int granted_base;
+    int during_write = 0;
+    int after_okay = 0;
+    int waited;
+    int count;
+    realtime start;
+    realtime okay;
+
+    note("hold sweep: a TENANT_HOLD write at every offset from a grant of tenant 6, one token per 16 cycles");
+    reg_write(tenant_register(held, REG_FILL_BUCKET), 16'h0110);
+    granted_base = model.grants[held];
+    for (int offset = 0; offset < HOLD_SWEEP_OFFSETS; offset++) begin
+
+      // Keep five misses waiting, because up to three can be granted before the hold applies
+      while (sent - (model.grants[held] - granted_base) < 5) begin
+        void'(send(make_line(160 + sent % 64, 200 + sent / 64), held, sent % 5 == 0));
+        sent++;
+      end
+
+      // write the hold the offset's number of cycles after a grant
+      count = model.grants[held];
+      waited = 0;
+      while (model.grants[held] == count && waited < 200) begin
+        @(posedge core_clk);
+        waited++;
+      end
+      if (waited >= 200) begin
+        fail($sformatf("hold sweep: no grant of tenant %0d before offset %0d", held, offset));
+      end
+      wait_core(offset);
+      start = $realtime;
+      reg_write(REG_TENANT_HOLD, 32'h1 << held);
+      okay = u_ahb.last_done_time;
+      wait_core(64);
+      count = grants_after(held, okay);
+      if (grants_after(held, start) > count) begin
+        during_write++;
+      end
+      if (count > 0) begin
+        after_okay++;
+      end
+      if (count > 1) begin
+        fail($sformatf("hold sweep: offset %0d let %0d grants out after the OKAY", offset, count));
+      end
+
+      // clear it; a token is waiting, so a grant must follow at once
+      count = model.grants[held];
+      start = $realtime;
+      reg_write(REG_TENANT_HOLD, 0);
+      okay = u_ahb.last_done_time;
+      waited = 0;
+      while (model.grants[held] == count && waited < 100) begin
+        @(posedge core_clk);
+        waited++;
+      end
+      if (model.grants[held] == count || model.grant_times[held][count] > okay + HOLD_GRACE_CYCLES * core_period) begin
+        fail($sformatf("hold sweep: offset %0d, no grant within %0d cycles of the clear's OKAY", offset,
+                       HOLD_GRACE_CYCLES));
+      end
+    end
+    note($sformatf("hold sweep: a grant left during the write at %0d offsets and after its OKAY at %0d of %0d",
+                   during_write, after_okay, HOLD_SWEEP_OFFSETS));
+    if (during_write == 0) begin
+      fail("hold sweep: no offset put a grant inside the write");
+    end
+    reg_write(tenant_register(held, REG_FILL_BUCKET), 16'h10FF);
+    drain();
+  endtask
+
+  task automatic test_hold();
+    note("hold: core reset with sixteen memory credits");
+    u_memory.initial_credits = 16;
+    u_memory.credit_delay_min = 2;
+    u_memory.credit_delay_max = 6;
+    core_reset();
+    hold_mixed();
+    hold_stall_own();
+    hold_stall_victim();
+    hold_queued_entry(14, 1, 0);
+    hold_queued_entry(14, 0, 1);
+    hold_queued_entry(32, 1, 2);
+    hold_sweep();
+  endtask
+
+  // Reset each domain alone in mid-traffic with a hold set, then access TENANT_HOLD first after the reset
+  task automatic test_hold_resets();
+    logic [31:0] data;
+    bit error;
+    bit abandoned;
+    int tag;
+    int ids[$];
+    int held_ids[$];
+    int grants_before;
+    realtime fall_time;
+
+    for (int round = 0; round < 2; round++) begin
+      note($sformatf("hold resets: core reset in mid-traffic with tenants 2 and 5 held, round %0d", round));
+      reg_write(REG_TENANT_HOLD, 32'h24);
+      held_ids.delete();
+      held_ids.push_back(send(make_line(61, 3 + round), 2, 0));
+      held_ids.push_back(send(make_line(62, 3 + round), 5, 1));
+      traffic_stop = 0;
+      fork
+        traffic_except(100000, 0, 40, 6, 30, 8'h24);
+        begin
+          wait_core(200);
+          expect_waiting(held_ids, "hold resets, before the core reset");
+          #(core_period * 0.37);
+          core_rst_n = 1'b0;
+          traffic_stop = 1;
+          wait_core(8);
+          #(core_period * 0.41);
+          core_rst_n = 1'b1;
+
+          // The reset ends at the second core edge; drive the address phase for the third fabric edge after it
+          wait_core(2);
+          @(posedge fabric_clk);
+          #0.1;
+          if (round == 0) begin
+            note("hold resets: read TENANT_HOLD in the first access after the core reset");
+            reg_check(REG_TENANT_HOLD);
+          end else begin
+            note("hold resets: write TENANT_HOLD in the first access after the core reset");
+            reg_write(REG_TENANT_HOLD, 32'h24);
+            reg_check(REG_TENANT_HOLD);
+          end
+        end
+      join
+      wait_ready();
+      drain();
+
+      // check the hold is gone in round 0 and back in round 1
+      ids.delete();
+      ids.push_back(send(make_line(61, 10 + round), 2, 0));
+      ids.push_back(send(make_line(62, 10 + round), 5, 0));
+      ids.push_back(send(make_line(63, 10 + round), 1, 0));
+      if (round == 0) begin
+        wait_all_answered(ids);
+      end else begin
+        wait_answered(ids[2]);
+        wait_core(200);
+        held_ids.delete();
+        held_ids.push_back(ids[0]);
+        held_ids.push_back(ids[1]);
+        expect_waiting(held_ids, "hold resets, hold written after the core reset");
+        reg_write(REG_TENANT_HOLD, 0);
+        wait_all_answered(ids);
+      end
+      drain();
+    end
+
+    for (int round = 0; round < 2; round++) begin
+      note($sformatf("hold resets: fabric reset in mid-traffic with tenants 0 and 7 held, round %0d", round));
+      reg_write(REG_TENANT_HOLD, 32'h81);
+      held_ids.delete();
+      held_ids.push_back(send(make_line(64, 3 + round), 7, 0));
+      held_ids.push_back(send(make_line(65, 3 + round), 0, 1));
+      traffic_stop = 0;
+      fork
+        traffic_except(400, 0, 40, 6, 30, 8'hA5);
+        begin
+          wait_core(200);
+          expect_waiting(held_ids, "hold resets, before the fabric reset");
+          grants_before = model.grants[0] + model.grants[7];
+
+          // cut a write that would hold tenant 4 as well in round 0
+          if (round == 0) begin
+            void'(model.register_write(REG_TENANT_HOLD, 32'h91));
+            tag = u_ahb.push(1, 1, 1'b1, 12'(REG_TENANT_HOLD), 3'd2, 32'h91, 0);
+            repeat (3) @(posedge fabric_clk);
+          end
+          #0.4;
+          fabric_rst_n = 1'b0;
+          fall_time = $realtime;
+          repeat (4) @(posedge fabric_clk);
+          #0.5;
+          fabric_rst_n = 1'b1;
+
+          // Drive the address phase for the third edge, the first that the slave takes
+          @(posedge fabric_clk);
+          #0.1;
+          if (round == 0) begin
+            note("hold resets: read TENANT_HOLD in the first access after the fabric reset");
+            queue_read(REG_TENANT_HOLD);
+          end else begin
+            note("hold resets: write TENANT_HOLD in the first access after the fabric reset");
+            queue_write(REG_TENANT_HOLD, 32'h24);
+            queue_read(REG_TENANT_HOLD);
+          end
+          check_transfers();
+        end
+      join
+      wait_all_answered(held_ids);
+      if (model.grant_times[7].size() > 0) begin
+        note($sformatf("hold resets: tenants 0 and 7 granted again %0.1f ns after the fabric reset pin fell",
+                       model.grant_times[7][model.grant_times[7].size() - 1] - fall_time));
+      end
+      if (model.grants[0] + model.grants[7] - grants_before < 2
+          || grants_after(7, fall_time + 100 * core_period) > 0 || grants_after(0, fall_time + 100 * core_period) > 0) begin
+        fail("hold resets: the held misses were not granted within 100 cycles of the fabric reset");
+      end
+      drain();
+
+      // check that the first access of round 1 holds tenant 5
+      if (round == 1) begin
+        ids.delete();
+        ids.push_back(send(make_line(64, 10), 5, 0));
+        ids.push_back(send(make_line(65, 10), 3, 0));
+        wait_answered(ids[1]);
+        wait_core(200);
+        held_ids.delete();
+        held_ids.push_back(ids[0]);
+        expect_waiting(held_ids, "hold resets, hold written after the fabric reset");
+        reg_write(REG_TENANT_HOLD, 0);
+        wait_all_answered(ids);
+        drain();
+      end
+    end
+  endtask
+
   // Credit stalls and parked writes ahead of younger reads
   bit credit_toggle_run = 0;
 
@@ -1842,6 +2502,9 @@
     while (expected_transfers.size() > 0) begin
       expected_t item = expected_transfers.pop_front();
       u_ahb.wait_fields(item.tag, rdata, error, abandoned);
+      if (item.write && item.address == REG_TENANT_HOLD && !error && !abandoned) begin
+        model.hold_applied(u_ahb.last_done_time, HOLD_GRACE_CYCLES * core_period);
+      end
       if (abandoned) begin
         fail($sformatf("transfer to 0x%03h abandoned", item.address));
       end else if (error != item.expect_error) begin
@@ -1855,7 +2518,7 @@
   endtask
 
   task automatic check_all_registers();
-    for (int address = 0; address < 'h14; address += 4) begin
+    for (int address = 0; address < REG_FIRST_UNMAPPED; address += 4) begin
       queue_read(address);
     end
     for (int t = 0; t < TENANTS; t++) begin
@@ -1882,9 +2545,23 @@
       queue_write(tenant_register(t, REG_MSHR_RESERVE), $urandom_range(5) + ($urandom_range(3) << 6));
       queue_write(tenant_register(t, REG_MEM_CLASS), $urandom);
     end
+    queue_write(REG_TENANT_HOLD, 32'hA5C3_E15A);
     check_transfers();
     check_all_registers();
 
+    note("TENANT_HOLD keeps bits 7:0 alone");
+    queue_write(REG_TENANT_HOLD, 32'hFFFF_FFFF);
+    queue_read(REG_TENANT_HOLD);
+    queue_write(REG_TENANT_HOLD, 32'h0000_0100);
+    queue_read(REG_TENANT_HOLD);
+    for (int t = 0; t < TENANTS; t++) begin
+      queue_write(REG_TENANT_HOLD, 32'h0000_0001 << t);
+      queue_read(REG_TENANT_HOLD);
+    end
+    queue_write(REG_TENANT_HOLD, 32'h5A5A_5A3C);
+    queue_read(REG_TENANT_HOLD);
+    check_transfers();
+
     note("ERROR for a bad size, an unaligned or unmapped address and a read-only write");
     for (int size = 0; size < 8; size++) begin
       if (size != 2) begin
@@ -1896,7 +2573,7 @@
     queue_read('h106);
     queue_write('h10B, 32'h0000_0001);
     queue_write('h102, 32'h0000_0001);
-    queue_read('h014);
+    queue_read(REG_FIRST_UNMAPPED);
     queue_read('h0FC);
     queue_read('h200);
     queue_read('hFFC);
@@ -1912,6 +2589,29 @@
     check_transfers();
     check_all_registers();
 
+    note("ERROR at TENANT_HOLD for a bad size or an unaligned address, and above it for unmapped words");
+    for (int size = 0; size < 8; size++) begin
+      if (size != 2) begin
+        queue_read(REG_TENANT_HOLD, size);
+        queue_write(REG_TENANT_HOLD, 32'h0000_00C3, size);
+      end
+    end
+    for (int offset = 1; offset < 4; offset++) begin
+      queue_read(REG_TENANT_HOLD + offset);
+      queue_write(REG_TENANT_HOLD + offset, 32'h0000_00C3);
+    end
+    queue_write(REG_FIRST_UNMAPPED, 32'hFFFF_FFFF);
+    queue_write(REG_FIRST_UNMAPPED, 32'h0000_00C3);
+    queue_read('h01C);
+    queue_write('h01C, 32'h0000_00C3);
+    queue_read('h080);
+    queue_write('h0FC, 32'h0000_00C3);
+    queue_read(REG_TENANT_HOLD);
+    check_transfers();
+    check_all_registers();
+    queue_write(REG_TENANT_HOLD, 0);
+    check_transfers();
+
     note("R11: way quota 1 to 16, reserves at most MSHR_ENTRIES in all");
     for (int t = 0; t < TENANTS; t++) begin
       queue_write(tenant_register(t, REG_MSHR_RESERVE), 0);
@@ -1961,8 +2661,10 @@
       queue_write(tenant_register(3, REG_FILL_BUCKET), 16'h1000 + round);
       queue_read(REG_ID, 2, 0, 1, 3);
       queue_read(tenant_register(3, REG_FILL_BUCKET));
-      queue_read('h014);
+      queue_read(REG_FIRST_UNMAPPED);
+      queue_write(REG_TENANT_HOLD, 32'h0000_0011 << round);
       queue_read(REG_CONFIG);
+      queue_read(REG_TENANT_HOLD);
       queue_write(REG_ID, 32'h0);
       queue_write(tenant_register(4, REG_MEM_CLASS), 15 - round);
       queue_read(REG_ID, 2, 0, 0);
@@ -1974,6 +2676,8 @@
       queue_write(tenant_register(2, REG_MEM_CLASS), 0);
       queue_write(tenant_register(3, REG_FILL_BUCKET), 16'h10FF);
     end
+    queue_write(REG_TENANT_HOLD, 0);
+    queue_read(REG_TENANT_HOLD);
     check_transfers();
     note($sformatf("longest AHB data phase had %0d wait states", u_ahb.max_waits));
 
@@ -1994,7 +2698,8 @@
     queue_write(REG_CONFIG, 32'hFFFF_FFFF);
     queue_write(REG_STATUS, 32'hFFFF_FFFF);
     queue_write(REG_FILL_CHECK_ERRORS, 32'hFFFF_FFFF);
-    queue_write('h014, 32'hFFFF_FFFF);
+    queue_write(REG_FIRST_UNMAPPED, 32'hFFFF_FFFF);
+    queue_write(REG_TENANT_HOLD, 32'h1);
     queue_write('h011, 32'h1);
     queue_write(REG_CONTROL, 32'h1, 1);
     queue_write(tenant_register(0, REG_MEM_CLASS), 32'h1);
@@ -2010,6 +2715,7 @@
     queue_write(tenant_register(0, REG_MEM_CLASS), 0);
     queue_write(tenant_register(4, REG_WAY_QUOTA), 16);
     queue_write(tenant_register(5, REG_MSHR_RESERVE), 0);
+    queue_write(REG_TENANT_HOLD, 0);
     check_transfers();
 
     note("CONTROL clears every counter and reads as 0");
@@ -2018,9 +2724,12 @@
     reg_check(REG_FILL_CHECK_ERRORS);
     reg_write(REG_CONTROL, 0);
     check_counters();
+    reg_write(REG_TENANT_HOLD, 32'h0000_003C);
     reg_write(REG_CONTROL, 1);
     check_counters();
     reg_check(REG_CONTROL);
+    reg_check(REG_TENANT_HOLD);
+    reg_write(REG_TENANT_HOLD, 0);
     for (int i = 0; i < 20; i++) begin
       void'(send(make_line(20 + $urandom_range(3), 1 + $urandom_range(12)), $urandom_range(7), 0));
     end
@@ -3321,9 +4030,15 @@
       "basic": test_basic();
       "workload": test_workload();
       "merges": test_merges();
-      "qos": test_qos();
+      "qos": begin
+        test_qos();
+        test_hold();
+      end
       "ordering": test_ordering();
-      "resets": test_resets();
+      "resets": begin
+        test_resets();
+        test_hold_resets();
+      end
       "ahb": test_ahb();
       "wrapper": begin
         test_wrapper();
@@ -3335,6 +4050,8 @@
       "shift_power": test_shift_power();
       "mbist_faults": test_mbist_faults();
       "boundary": test_boundary();
+      "hold": test_hold();
+      "hold_resets": test_hold_resets();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     drain();
--- a/tb/l2_ahb_master.sv
+++ b/tb/l2_ahb_master.sv
@@ -35,6 +35,7 @@
     bit abandoned;
     logic [31:0] rdata;
     int waits;
+    realtime done_time;
   } result_t;
 
   bit enable = 0;
@@ -42,6 +43,7 @@
   int next_tag = 1;
   int max_waits = 0;
   int completed = 0;
+  realtime last_done_time = 0;
   transfer_t queue[$];
   result_t results[int];
 
@@ -101,6 +103,7 @@
     end
     result = results[tag];
     results.delete(tag);
+    last_done_time = result.done_time;
   endtask
 
   task automatic wait_fields(int tag, output logic [31:0] rdata, output bit error, output bit abandoned);
@@ -196,6 +199,7 @@
           result.abandoned = 0;
           result.rdata = ahb_hrdata;
           result.waits = data_cycles - 1;
+          result.done_time = $realtime;
           results[result.tag] = result;
           completed++;
           if (data_cycles - 1 > max_waits) begin
--- a/model/l2_ref_model.sv
+++ b/model/l2_ref_model.sv
@@ -74,6 +74,7 @@
     int errors;
     int max_messages = 40;
     longint cycle;
+    realtime now;
     bit predict_enable = 1;
 
     // Outstanding requests and results
@@ -116,6 +117,17 @@
     int unsigned merges[TENANTS];
     int unsigned fill_check_errors;
 
+    // Tenant grant hold: the register, and whether the ports are judged against each bit yet
+    bit [TENANTS-1:0] tenant_hold;
+    bit hold_judged[TENANTS];
+    realtime hold_okay_time[TENANTS];
+    realtime hold_grace_end[TENANTS];
+    int hold_grace[TENANTS];
+    bit hold_grace_writeback[TENANTS];
+    realtime hold_pending_requests[TENANTS][$];
+    int hold_grace_used;
+    int held_requests_refused;
+
     // Statistics
     int count_accepted;
     int count_hits;
@@ -129,6 +141,8 @@
     int line_fill_requests[longint unsigned];
     int grants[TENANTS];
     longint grant_cycles[TENANTS][$];
+    longint unsigned grant_lines[TENANTS][$];
+    realtime grant_times[TENANTS][$];
 
     function new();
       core_reset();
@@ -167,6 +181,8 @@
       for (int t = 0; t < TENANTS; t++) begin
         grants[t] = 0;
         grant_cycles[t].delete();
+        grant_lines[t].delete();
+        grant_times[t].delete();
         fill_bucket[t] = 16'h10FF;
         wb_bucket[t] = 16'h10FF;
         way_quota[t] = 16;
@@ -175,6 +191,75 @@
         mem_class[t] = 0;
       end
       clear_counters();
+      clear_hold();
+    endfunction
+
+    // Either reset clears TENANT_HOLD
+    function void fabric_reset();
+      clear_hold();
+    endfunction
+
+    function void clear_hold();
+      tenant_hold = '0;
+      for (int t = 0; t < TENANTS; t++) begin
+        hold_judged[t] = 0;
+        hold_grace[t] = 0;
+        hold_grace_writeback[t] = 0;
+        hold_pending_requests[t].delete();
+      end
+    endfunction
+
+    // A TENANT_HOLD write completed with OKAY at okay_time
+    // The hold of a newly set bit applies from the write's acknowledge edge, which comes before the OKAY. The
+    // grant registered at that edge may still leave, so one grant is allowed within grace_ns after the OKAY.
+    function void hold_applied(realtime okay_time, realtime grace_ns);
+      for (int t = 0; t < TENANTS; t++) begin
+        if (tenant_hold[t] && !hold_judged[t]) begin
+          hold_judged[t] = 1;
+          hold_okay_time[t] = okay_time;
+          hold_grace_end[t] = okay_time + grace_ns;
+          hold_grace[t] = 1;
+          hold_grace_writeback[t] = 0;
+
+          // judge the requests that left between the OKAY and this call
+          foreach (hold_pending_requests[t][i]) begin
+            if (hold_pending_requests[t][i] > okay_time) begin
+              hold_grace[t]--;
+              hold_grace_used++;
+              if (hold_grace[t] < 0) begin
+                fail($sformatf("second grant of held tenant %0d after the OKAY of its TENANT_HOLD write", t));
+              end
+            end
+          end
+        end
+        hold_pending_requests[t].delete();
+      end
+    endfunction
+
+    // Judge a miss request of a tenant against its hold bit
+    function void hold_request(int tenant, bit writeback);
+      if (!tenant_hold[tenant]) begin
+        return;
+      end
+      if (!hold_judged[tenant]) begin
+        if (!writeback) begin
+          hold_pending_requests[tenant].push_back(now);
+        end
+        return;
+      end
+      if (hold_grace[tenant] > 0 && now <= hold_grace_end[tenant]) begin
+        if (writeback) begin
+          hold_grace_writeback[tenant] = 1;
+        end else begin
+          hold_grace[tenant]--;
+          hold_grace_writeback[tenant] = 0;
+          hold_grace_used++;
+        end
+        return;
+      end
+      held_requests_refused++;
+      fail($sformatf("%s request of tenant %0d while its TENANT_HOLD bit is set (OKAY at %0t)",
+                     writeback ? "writeback" : "fill", tenant, hold_okay_time[tenant]));
     endfunction
 
     function void clear_counters();
@@ -515,6 +600,7 @@
         fail($sformatf("miss request names entry %0d beyond the table", entry));
         return;
       end
+      hold_request(tenant, writeback);
       if (class_field != mem_class[tenant]) begin
         fail($sformatf("miss request of tenant %0d carries class %0d, register holds %0d", tenant,
                        class_field, mem_class[tenant]));
@@ -552,6 +638,8 @@
       count_fill_requests++;
       grants[tenant]++;
       grant_cycles[tenant].push_back(cycle);
+      grant_lines[tenant].push_back(line);
+      grant_times[tenant].push_back(now);
       if (writeback_open) begin
         if (entry != writeback_entry || sequence_number != writeback_sequence || tenant != writeback_tenant
             || way != writeback_way || set != line_set(writeback_line)) begin
@@ -755,7 +843,7 @@
 
     // Register map
     function bit register_mapped(int address);
-      if (address < 'h14) begin
+      if (address < 'h18) begin
         return 1;
       end
       return address >= 'h100 && address < 'h200;
@@ -775,6 +863,7 @@
           'h004: value = {8'd0, 8'(REPLAY_ENTRIES), 8'(TABLE_ENTRIES), 8'(MSHR_ENTRIES)};
           'h008: compare = 0;
           'h00C: value = fill_check_errors;
+          'h014: value = 32'(tenant_hold);
           default: value = 0;
         endcase
         return 0;
@@ -792,6 +881,20 @@
       return 0;
     endfunction
 
+    // A cleared bit may grant from the write on; a set bit is judged once the write's OKAY is seen
+    function void hold_write(bit [TENANTS-1:0] value);
+      for (int t = 0; t < TENANTS; t++) begin
+        if (!value[t]) begin
+          hold_judged[t] = 0;
+          hold_grace[t] = 0;
+          hold_pending_requests[t].delete();
+        end else if (!tenant_hold[t]) begin
+          hold_pending_requests[t].delete();
+        end
+      end
+      tenant_hold = value;
+    endfunction
+
     // Apply a write and return whether it must end with ERROR
     function bit register_write(int address, bit [31:0] data);
       int tenant = (address - 'h100) >> 5;
@@ -800,6 +903,10 @@
         return 1;
       end
       if (address < 'h100) begin
+        if (address == 'h014) begin
+          hold_write(data[TENANTS-1:0]);
+          return 0;
+        end
         if (address != 'h010) begin
           return 1;
         end
