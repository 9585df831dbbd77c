--- a/model/l2_ref_model.sv
+++ b/model/l2_ref_model.sv
@@ -860,7 +860,7 @@
       if (address < 'h100) begin
         case (address)
           'h000: value = 32'h41324C32;
-          'h004: value = {8'd0, 8'(REPLAY_ENTRIES), 8'(TABLE_ENTRIES), 8'(MSHR_ENTRIES)};
+          'h004: value = {4'd1, 4'd0, 8'(REPLAY_ENTRIES), 8'(TABLE_ENTRIES), 8'(MSHR_ENTRIES)};
           'h008: compare = 0;
           'h00C: value = fill_check_errors;
           'h014: value = 32'(tenant_hold);
--- a/rtl/ainslie_l2.sv
+++ b/rtl/ainslie_l2.sv
@@ -113,6 +113,7 @@
   logic [5:0]  mshrs_in_use;
   logic [4:0]  queued_in_use;
   logic [3:0]  replay_in_use;
+  logic        admission_refused;
   logic        hit_event;
   logic        miss_event;
   logic        merge_event;
@@ -333,6 +334,7 @@
     .mshrs_in_use        (mshrs_in_use),
     .queued_in_use       (queued_in_use),
     .replay_in_use       (replay_in_use),
+    .admission_refused   (admission_refused),
     .hit_event           (hit_event),
     .miss_event          (miss_event),
     .merge_event         (merge_event),
@@ -385,6 +387,7 @@
     .mshrs_in_use     (mshrs_in_use),
     .queued_in_use    (queued_in_use),
     .replay_in_use    (replay_in_use),
+    .admission_refused(admission_refused),
     .hit_event        (hit_event),
     .miss_event       (miss_event),
     .merge_event      (merge_event),
--- a/rtl/l2_core.sv
+++ b/rtl/l2_core.sv
@@ -35,6 +35,7 @@
   output logic [5:0]  mshrs_in_use,
   output logic [4:0]  queued_in_use,
   output logic [3:0]  replay_in_use,
+  output logic        admission_refused,
   output logic        hit_event,
   output logic        miss_event,
   output logic        merge_event,
@@ -254,6 +255,7 @@
     .queue_event          (grant_valid),
     .queue_event_tenant   (grant_tenant),
     .replay_in_use        (replay_in_use),
+    .admission_refused    (admission_refused),
     .hit_event            (hit_event),
     .miss_event           (miss_event),
     .merge_event          (merge_event),
--- a/rtl/l2_lookup.sv
+++ b/rtl/l2_lookup.sv
@@ -88,6 +88,8 @@
   input  logic [2:0]  queue_event_tenant,
   // status and counter events
   output logic [3:0]  replay_in_use,
+  // a new request waits and the admission rule refuses it (release 1.3)
+  output logic        admission_refused,
   output logic        hit_event,
   output logic        miss_event,
   output logic        merge_event,
@@ -191,6 +193,8 @@
     admit = replay_free > {2'b00, fresh_in_flight};
   end
 
+  assign admission_refused = request_valid && !admit;
+
   // pick one operation at L1
   always_comb begin
     valid_l1 = 1'b0;
--- a/rtl/l2_registers.sv
+++ b/rtl/l2_registers.sv
@@ -25,6 +25,7 @@
   input  logic [5:0]  mshrs_in_use,
   input  logic [4:0]  queued_in_use,
   input  logic [3:0]  replay_in_use,
+  input  logic        admission_refused,
   input  logic        hit_event,
   input  logic        miss_event,
   input  logic        merge_event,
@@ -33,7 +34,9 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4132_4C32;
-  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(REPLAY_ENTRIES), 8'(TABLE_ENTRIES), 8'(MSHR_ENTRIES)};
+  // metal revision: 0 in release 1.2 and earlier, 1 in release 1.3
+  localparam logic [3:0] METAL_REVISION = 4'd1;
+  localparam logic [31:0] CONFIG_VALUE = {METAL_REVISION, 4'd0, 8'(REPLAY_ENTRIES), 8'(TABLE_ENTRIES), 8'(MSHR_ENTRIES)};
   localparam int SUM_BITS = 9;
 
   // global words
@@ -99,6 +102,9 @@
   logic                access_error;
   logic                commit;
   logic                clear_counters;
+  logic                hold_stall;
+  logic                stall_set;
+  logic                stall_clear;
 
   // Either reset clears this half, each synchronized into the core clock.
   assign handshake_rst_n = rst_n && fabric_rst_n;
@@ -171,7 +177,7 @@
       case (offset)
         WORD_ID: global_read <= ID_VALUE;
         WORD_CONFIG: global_read <= CONFIG_VALUE;
-        WORD_STATUS: global_read <= {4'd0, replay_in_use, 3'd0, queued_in_use, 2'd0, mshrs_in_use, 7'd0, tags_ready};
+        WORD_STATUS: global_read <= {4'd0, replay_in_use, 3'd0, queued_in_use, 2'd0, mshrs_in_use, 6'd0, hold_stall, tags_ready};
         WORD_FILL_CHECK: global_read <= fill_check_errors;
         WORD_TENANT_HOLD: global_read <= {24'd0, tenant_hold};
         default: global_read <= 32'd0;
@@ -222,6 +228,22 @@
 
   assign clear_counters = commit && global_select && (offset == WORD_CONTROL) && wdata[0];
 
+  // Hold stall (release 1.3): sticky, set when admission refuses a waiting request while any hold bit is 1,
+  // cleared by a CONTROL write with bit 1 set. A set in the cycle of the clear wins, so no stall is lost. Only
+  // the core reset clears it.
+  assign stall_set = admission_refused && (|tenant_hold);
+  assign stall_clear = commit && global_select && (offset == WORD_CONTROL) && wdata[1];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      hold_stall <= 1'b0;
+    end else if (stall_set) begin
+      hold_stall <= 1'b1;
+    end else if (stall_clear) begin
+      hold_stall <= 1'b0;
+    end
+  end
+
   // Grant hold. Either reset clears it, so that a fabric reset alone leaves no hold that its
   // writer no longer knows of. The write lands on the edge at which the acknowledge rises.
   always_ff @(posedge clk) begin
--- a/tb/ainslie_l2_tb.sv
+++ b/tb/ainslie_l2_tb.sv
@@ -530,16 +530,32 @@
     reg_check(REG_FILL_CHECK_ERRORS);
   endtask
 
+  // HOLD_STALL can be 1 only after a hold has been in force since its last clear
+  bit stall_flag_possible = 0;
+
+  always @(posedge core_clk) begin
+    if (model.tenant_hold != 0) begin
+      stall_flag_possible = 1;
+    end
+  end
+
+  always @(negedge core_rst_n) begin
+    stall_flag_possible = 0;
+  end
+
   task automatic check_status(bit idle);
     logic [31:0] data;
     bit error;
     reg_read(REG_STATUS, data, error);
     if (error) begin
       fail("STATUS read gave ERROR");
-    end else if (idle && data != 32'h1) begin
-      fail($sformatf("STATUS 0x%08h at idle, expected 0x00000001", data));
+    end else if (data[1] && !stall_flag_possible) begin
+      fail($sformatf("STATUS 0x%08h shows HOLD_STALL with no hold in force since it was last cleared", data));
+    end else if (idle && (data & ~32'h2) != 32'h1) begin
+      fail($sformatf("STATUS 0x%08h at idle, expected 0x00000001%s", data,
+                     stall_flag_possible ? " or 0x00000003" : ""));
     end else if (data[13:8] > MSHR_ENTRIES || data[20:16] > QUEUED_ENTRIES || data[27:24] > REPLAY_ENTRIES
-                 || (data & 32'hF0E0C0FE) != 0) begin
+                 || (data & 32'hF0E0C0FC) != 0) begin
       fail($sformatf("STATUS 0x%08h out of range", data));
     end
   endtask
@@ -2230,6 +2246,289 @@
     end
   endtask
 
+  // Hold stall flag
+  task automatic expect_stall_flag(bit expected, bit idle, string what);
+    logic [31:0] data;
+    bit error;
+    reg_read(REG_STATUS, data, error);
+    note($sformatf("%s: STATUS 0x%08h", what, data));
+    if (error) begin
+      fail($sformatf("%s: STATUS read gave ERROR", what));
+    end else if (data[1] != expected) begin
+      fail($sformatf("%s: HOLD_STALL reads %0d, expected %0d (STATUS 0x%08h)", what, data[1], expected, data));
+    end else if (idle && data != (32'h1 | (32'(expected) << 1))) begin
+      fail($sformatf("%s: STATUS 0x%08h at idle, expected 0x%08h", what, data, 32'h1 | (32'(expected) << 1)));
+    end
+  endtask
+
+  task automatic control_write(logic [31:0] data);
+    reg_write(REG_CONTROL, data);
+    if (data[1] && model.tenant_hold == 0) begin
+      stall_flag_possible = 0;
+    end
+  endtask
+
+  task automatic expect_config(string what);
+    logic [31:0] data;
+    bit error;
+    reg_read(REG_CONFIG, data, error);
+    if (error) begin
+      fail($sformatf("%s: CONFIG read gave ERROR", what));
+    end else if (data != 32'h10083222) begin
+      fail($sformatf("%s: CONFIG reads 0x%08h, expected 0x10083222 (metal revision 1)", what, data));
+    end
+  endtask
+
+  // Park a held tenant's misses until the replay queue is full, with requests of tenant 6 waiting behind them
+  task automatic stall_own_misses(int held, int first_set, int count, output int ids[$]);
+    ids.delete();
+    reg_write(REG_TENANT_HOLD, 32'h1 << held);
+    for (int i = 0; i < count; i++) begin
+      ids.push_back(send(make_line(first_set + i, 40), held, i % 4 == 1));
+    end
+    for (int i = 0; i < 4; i++) begin
+      ids.push_back(send(make_line(first_set + count + i, 40), 6, 0));
+    end
+    wait_core(150);
+  endtask
+
+  // Fabric edges that start the phase-locked writes of the same-edge sweeps
+  realtime last_core_edge = 0;
+  realtime sweep_phase = -1;
+
+  always @(posedge core_clk) begin
+    last_core_edge = $realtime;
+  end
+
+  // Wait for a fabric edge at the sweep's phase against the core clock, clear of both core edges
+  task automatic wait_sweep_phase();
+    realtime phase;
+    forever begin
+      @(posedge fabric_clk);
+      phase = $realtime - last_core_edge;
+      if (sweep_phase < 0 && phase > 0.3 && phase < core_period / 2.0 - 0.1) begin
+        sweep_phase = phase;
+      end
+      if (sweep_phase >= 0 && phase > sweep_phase - 0.001 && phase < sweep_phase + 0.001) begin
+        return;
+      end
+    end
+  endtask
+
+  // Write one register from a fabric edge at the sweep phase, with two read hits at the admission limit after it
+  // The hits start delay + offset core cycles after that edge, so the last refusal moves by one cycle per offset.
+  task automatic same_edge_trial(int address, logic [31:0] data, int offset, int delay, output bit flag);
+    int ids[$];
+    logic [31:0] status;
+    bit error;
+    wait_sweep_phase();
+    fork
+      begin
+        #0.05;
+        if (address == REG_CONTROL) begin
+          control_write(data);
+        end else begin
+          reg_write(address, data);
+        end
+      end
+      begin
+        wait_core(delay + offset);
+        ids.push_back(send(make_line(170, 40), 2, 0));
+        ids.push_back(send(make_line(171, 40), 2, 0));
+      end
+    join
+    wait_all_answered(ids);
+    wait_core(4);
+    reg_read(REG_STATUS, status, error);
+    flag = status[1];
+  endtask
+
+  // A set condition that ends at the edge of a clear must leave the flag set
+  // The hold sweep finds the offset from which a refusal falls after the commit edge of a TENANT_HOLD write. A
+  // CONTROL write at the same phase commits at the same edge, so the clear sweep must keep the flag from one
+  // offset earlier, where the last refusal meets the clear.
+  task automatic hold_stall_same_edge();
+    localparam int OFFSETS = 8;
+    localparam int DELAY = 3;
+    bit hold_flags[OFFSETS];
+    bit clear_flags[OFFSETS];
+    int hold_from = -1;
+    int clear_from = -1;
+    int ids[$];
+    string hold_text = "";
+    string clear_text = "";
+
+    note("hold stall flag: same-edge sweeps with one free replay entry, tenant 0 without fill tokens");
+    reg_write(tenant_register(0, REG_FILL_BUCKET), 0);
+    for (int i = 0; i < QUEUED_PER_TENANT + REPLAY_ENTRIES - 1; i++) begin
+      ids.push_back(send(make_line(200 + i, 41), 0, 0));
+      wait_core(8);
+    end
+    wait_core(50);
+    check_status_exact(0, QUEUED_PER_TENANT, REPLAY_ENTRIES - 1, "hold stall flag: one free replay entry");
+    control_write(32'h2);
+
+    for (int offset = 0; offset < OFFSETS; offset++) begin
+      same_edge_trial(REG_TENANT_HOLD, 32'h80, offset, DELAY, hold_flags[offset]);
+      reg_write(REG_TENANT_HOLD, 0);
+      control_write(32'h2);
+    end
+    reg_write(REG_TENANT_HOLD, 32'h80);
+    for (int offset = 0; offset < OFFSETS; offset++) begin
+      same_edge_trial(REG_CONTROL, 32'h2, offset, DELAY, clear_flags[offset]);
+    end
+    reg_write(REG_TENANT_HOLD, 0);
+    control_write(32'h2);
+
+    for (int offset = 0; offset < OFFSETS; offset++) begin
+      hold_text = {hold_text, hold_flags[offset] ? "1" : "0"};
+      clear_text = {clear_text, clear_flags[offset] ? "1" : "0"};
+      if (hold_from < 0 && hold_flags[offset]) begin
+        hold_from = offset;
+      end
+      if (clear_from < 0 && clear_flags[offset]) begin
+        clear_from = offset;
+      end
+      if ((hold_from >= 0 && !hold_flags[offset]) || (clear_from >= 0 && !clear_flags[offset])) begin
+        fail($sformatf("hold stall flag: same-edge sweeps not monotonic at offset %0d", offset));
+      end
+    end
+    note($sformatf("hold stall flag: flag after a hold write by offset %s, after a clear %s", hold_text, clear_text));
+    if (hold_from <= 0 || clear_from <= 0) begin
+      fail($sformatf("hold stall flag: same-edge sweeps found no edge inside offsets 0 to %0d (hold %0d, clear %0d)",
+                     OFFSETS - 1, hold_from, clear_from));
+    end else if (clear_from == hold_from) begin
+      fail($sformatf("hold stall flag: a refusal at the commit edge of a CONTROL bit-1 write was lost (flag 0 at offset %0d)",
+                     clear_from - 1));
+    end else if (clear_from != hold_from - 1) begin
+      fail($sformatf("hold stall flag: a clear keeps the flag from offset %0d, a hold write sets it from %0d, expected %0d",
+                     clear_from, hold_from, hold_from - 1));
+    end
+
+    reg_write(tenant_register(0, REG_FILL_BUCKET), 16'h10FF);
+    wait_all_answered(ids);
+    drain();
+    expect_stall_flag(0, 1, "hold stall flag: after the same-edge sweeps");
+  endtask
+
+  task automatic test_hold_stall();
+    int ids[$];
+    int others[$];
+    int id;
+
+    note("hold stall flag: CONFIG and STATUS of release 1.3");
+    expect_config("hold stall flag");
+    control_write(32'h2);
+    expect_stall_flag(0, 1, "hold stall flag: cleared at the start");
+
+    // Tenant 3's misses take its two queue entries and four replay entries, one at a time
+    note("hold stall flag: tenant 3 held under light traffic, admission never refuses");
+    reg_write(REG_TENANT_HOLD, 32'h08);
+    for (int i = 0; i < 6; i++) begin
+      ids.push_back(send(make_line(170 + i, 40), 3, i % 3 == 1));
+      serial(make_line(180 + i, 40), i % 2 == 0 ? 0 : 5, i % 2, id);
+    end
+    wait_core(50);
+    check_status_exact(0, QUEUED_PER_TENANT, 6 - QUEUED_PER_TENANT, "hold stall flag: hold without a stall");
+    expect_stall_flag(0, 0, "hold stall flag: hold without a stall");
+
+    note("hold stall flag: tenant 3's own misses fill the replay queue");
+    for (int i = 6; i < 16; i++) begin
+      ids.push_back(send(make_line(170 + i, 40), 3, 0));
+    end
+    for (int i = 0; i < 4; i++) begin
+      others.push_back(send(make_line(190 + i, 40), 6, 0));
+    end
+    wait_core(150);
+    check_status_exact(0, QUEUED_PER_TENANT, REPLAY_ENTRIES, "hold stall flag: replay queue full");
+    expect_no_admission(100, "hold stall flag, own misses");
+    expect_stall_flag(1, 0, "hold stall flag: stall on the held tenant's own misses");
+
+    note("hold stall flag: the flag stays set after the hold is cleared");
+    reg_write(REG_TENANT_HOLD, 0);
+    wait_all_answered(ids);
+    wait_all_answered(others);
+    drain();
+    expect_stall_flag(1, 1, "hold stall flag: idle after the hold");
+
+    note("hold stall flag: CONTROL bit 0 alone clears the counters and keeps the flag");
+    control_write(32'h1);
+    check_counters();
+    expect_stall_flag(1, 1, "hold stall flag: after CONTROL bit 0");
+
+    note("hold stall flag: CONTROL bit 1 alone clears the flag and keeps the counters");
+    serial(make_line(170, 40), 2, 0, id);
+    serial(make_line(194, 40), 4, 1, id);
+    control_write(32'h2);
+    expect_stall_flag(0, 1, "hold stall flag: after CONTROL bit 1");
+    check_counters();
+    if (model.hits[2] == 0 || model.misses[4] == 0) begin
+      fail("hold stall flag: no counter was counting when CONTROL bit 1 was written");
+    end
+
+    // Tenants 0 and 1 get no fill tokens, so their misses park behind their queued entries
+    note("hold stall flag: replay queue full with no hold, tenants 0 and 1 without fill tokens");
+    reg_write(tenant_register(0, REG_FILL_BUCKET), 0);
+    reg_write(tenant_register(1, REG_FILL_BUCKET), 0);
+    ids.delete();
+    others.delete();
+    for (int i = 0; i < 7; i++) begin
+      ids.push_back(send(make_line(200 + i, 40), 0, i == 2));
+      ids.push_back(send(make_line(210 + i, 40), 1, 0));
+    end
+    for (int i = 0; i < 6; i++) begin
+      others.push_back(send(make_line(170 + i, 40), 2, 0));
+    end
+    wait_core(150);
+    check_status_exact(0, 2 * QUEUED_PER_TENANT, REPLAY_ENTRIES, "hold stall flag: stall without a hold");
+    expect_no_admission(200, "hold stall flag, stall without a hold");
+    expect_stall_flag(0, 0, "hold stall flag: stall without a hold");
+    reg_check(REG_TENANT_HOLD);
+
+    note("hold stall flag: C1: silent tenant 7 held while the other tenants' misses fill the replay queue");
+    reg_write(REG_TENANT_HOLD, 32'h80);
+    wait_core(50);
+    expect_no_admission(50, "hold stall flag, silent tenant held");
+    expect_stall_flag(1, 0, "hold stall flag: silent tenant held during the stall");
+    covered("C1");
+
+    // The set condition stands in every cycle of the stall, so it meets the clear at its commit edge
+    note("hold stall flag: CONTROL bit 1 written while the stall and the hold go on");
+    control_write(32'h2);
+    expect_stall_flag(1, 0, "hold stall flag: set and clear in one cycle");
+
+    note("hold stall flag: hold cleared during the stall, then tokens given back");
+    reg_write(REG_TENANT_HOLD, 0);
+    expect_stall_flag(1, 0, "hold stall flag: stall goes on without the hold");
+    reg_write(tenant_register(0, REG_FILL_BUCKET), 16'h10FF);
+    reg_write(tenant_register(1, REG_FILL_BUCKET), 16'h10FF);
+    wait_all_answered(ids);
+    wait_all_answered(others);
+    drain();
+    expect_stall_flag(1, 1, "hold stall flag: idle after the stall");
+
+    note("hold stall flag: CONTROL with both bits clears the counters and the flag");
+    control_write(32'h3);
+    expect_stall_flag(0, 1, "hold stall flag: after CONTROL bits 1 and 0");
+    check_counters();
+
+    hold_stall_same_edge();
+
+    note("hold stall flag: a fabric reset clears the hold and keeps the flag");
+    stall_own_misses(3, 220, 14, ids);
+    expect_stall_flag(1, 0, "hold stall flag: stall before the fabric reset");
+    fabric_reset();
+    reg_check(REG_TENANT_HOLD);
+    wait_all_answered(ids);
+    drain();
+    expect_stall_flag(1, 1, "hold stall flag: after a fabric reset");
+
+    note("hold stall flag: a core reset clears it");
+    core_reset();
+    expect_stall_flag(0, 1, "hold stall flag: after a core reset");
+    expect_config("hold stall flag, after a core reset");
+  endtask
+
   // Credit stalls and parked writes ahead of younger reads
   bit credit_toggle_run = 0;
 
@@ -4016,6 +4315,217 @@
     drain();
   endtask
 
+  // March lengths from the start update. With the core clock stopped at the update and then stepped, the done flag
+  // of a macro of N rows must rise on core edge 10N + 8: two start synchronizer stages and the launch register, then
+  // March C- with 10 operations per row, its start cycle and four drain cycles.
+  localparam int MBIST_LAUNCH_EDGES = 3;
+  localparam int MBIST_MARCH_EXTRA = 5;
+
+  function automatic int macro_rows(int macro);
+    return macro < 4 ? 256 : macro < 6 ? 128 : 64;
+  endfunction
+
+  task automatic test_mbist_lengths();
+    localparam int CHUNK = 32;
+    bit [MACROS-1:0] done;
+    bit [MACROS-1:0] failed;
+    bit [MACROS-1:0] seen;
+    int edges;
+    int chunk_end[$];
+    int done_edge[MACROS];
+
+    note("March lengths: find the done flags in chunks of 32 core edges");
+    u_tester.load_instruction(WS_MBIST);
+    mbist_stepped_start();
+    edges = 0;
+    seen = '0;
+    while (seen != '1 && edges < 5000) begin
+      core_edges(CHUNK);
+      edges += CHUNK;
+      mbist_read_stopped(done, failed);
+      if ((done & ~seen) != 0) begin
+        chunk_end.push_back(edges);
+      end
+      seen |= done;
+    end
+    if (seen != '1) begin
+      fail($sformatf("March lengths: done %b after %0d core edges", seen, edges));
+    end
+
+    note("March lengths: step each of those chunks edge by edge in a second run");
+    mbist_stepped_start();
+    edges = 0;
+    foreach (done_edge[m]) begin
+      done_edge[m] = -1;
+    end
+    foreach (chunk_end[c]) begin
+      core_edges(chunk_end[c] - CHUNK - edges);
+      edges = chunk_end[c] - CHUNK;
+      while (edges < chunk_end[c]) begin
+        core_edges(1);
+        edges++;
+        mbist_read_stopped(done, failed);
+        for (int m = 0; m < MACROS; m++) begin
+          if (done[m] && done_edge[m] < 0) begin
+            done_edge[m] = edges;
+          end
+        end
+      end
+    end
+
+    // compare each flag with the March length of its macro
+    for (int m = 0; m < MACROS; m++) begin
+      int expected = MBIST_LAUNCH_EDGES + 10 * macro_rows(m) + MBIST_MARCH_EXTRA;
+      note($sformatf("macro %0d (%0d rows) done at core edge %0d of the run", m, macro_rows(m), done_edge[m]));
+      if (done_edge[m] != expected) begin
+        fail($sformatf("macro %0d done at core edge %0d after the start update, March C- on %0d rows gives %0d", m,
+                       done_edge[m], macro_rows(m), expected));
+      end
+    end
+    if (failed != 0) begin
+      fail($sformatf("stepped run: fail %b", failed));
+    end
+
+    note("core reset after MBIST, then traffic");
+    core_clock_run = 1;
+    mbist_write(1'b0);
+    u_tester.load_instruction(WS_BYPASS);
+    core_reset();
+    warm(0, 16, 1, 0);
+    traffic(200, 0, 8, 20, 30);
+    drain();
+  endtask
+
+  // Scan group edges. With test_mode high and test_se low every group clock must pass the same test_clk edge, so a
+  // read miss served on test_clk must show at the ports the edge counts of the same miss on core_clk. The pins
+  // change a quarter period after each rising edge, so a group that took the falling edge would see them early.
+  function automatic bit [WBR_INPUTS-1:0] idle_pins();
+    bit [WBR_INPUTS-1:0] pins = '0;
+    pins[WBR_INPUTS-1] = 1'b1;
+    return pins;
+  endfunction
+
+  task automatic group_edge(bit on_test_clock);
+    if (on_test_clock) begin
+      @(posedge test_clk);
+      #(test_period / 4.0);
+    end else begin
+      @(posedge core_clk);
+      #(core_period / 4.0);
+    end
+  endtask
+
+  // Send one read miss from the pins and return its fill two edges after the fill request. Events are counted in
+  // edges from the accept edge: fill request, FILL command, READ command, fill credit.
+  localparam int GROUP_EVENTS = 4;
+  localparam string GROUP_EVENT_NAME[GROUP_EVENTS] = '{"fill request", "FILL command", "READ command",
+                                                       "fill credit"};
+
+  task automatic group_miss(bit on_test_clock, int set, output int event_edge[GROUP_EVENTS]);
+    longint unsigned line = make_line(set, 'h2A5 + set);
+    bit [WBR_INPUTS-1:0] request = idle_pins();
+    int entry = 0;
+    bit [1:0] kind;
+
+    foreach (event_edge[e]) begin
+      event_edge[e] = -1;
+    end
+    request[0] = 1'b1;
+    request[1 +: 64] = {18'('h3F000 + set), 4'hF, 1'b0, 3'd0, line[LINE_BITS-1:0]};
+    pin_force = idle_pins();
+    group_edge(on_test_clock);
+    if (!xbar_req_ready) begin
+      fail($sformatf("scan group edges: xbar_req_ready low before the miss to set %0d", set));
+      return;
+    end
+    pin_force = request;
+    group_edge(on_test_clock);
+    pin_force = idle_pins();
+
+    for (int k = 1; k <= 300; k++) begin
+      bit all_seen = 1;
+      foreach (event_edge[e]) begin
+        all_seen &= event_edge[e] >= 0;
+      end
+      if (all_seen) begin
+        break;
+      end
+      group_edge(on_test_clock);
+      kind = dp_cmd_data[CMD_SET_LSB-1:CMD_KIND_LSB];
+      if (mem_req_valid && !mem_req_data[MREQ_KIND_BIT] && event_edge[0] < 0) begin
+        event_edge[0] = k;
+        entry = int'(mem_req_data[MREQ_TENANT_LSB-1:MREQ_ENTRY_LSB]);
+      end
+      if (dp_cmd_valid && kind == CMD_FILL && event_edge[1] < 0) begin
+        event_edge[1] = k;
+      end
+      if (dp_cmd_valid && kind == CMD_READ && event_edge[2] < 0) begin
+        event_edge[2] = k;
+      end
+      if (mem_fill_credit && event_edge[3] < 0) begin
+        event_edge[3] = k;
+      end
+      pin_force = idle_pins();
+      if (event_edge[0] >= 0 && k == event_edge[0] + 2) begin
+        pin_force[67] = 1'b1;
+        pin_force[68 +: 16] = {line[9:0], 6'(entry)};
+      end
+    end
+  endtask
+
+  task automatic test_group_edges();
+    int core_edge[GROUP_EVENTS];
+    int test_edge[GROUP_EVENTS];
+
+    note("scan group edges: a read miss served from the pins on core_clk");
+    drain();
+    u_tester.load_instruction(WS_BYPASS);
+    monitors(0);
+    pin_force = idle_pins();
+    pin_force_on = 1;
+    group_miss(1'b0, 200, core_edge);
+
+    note("scan group edges: the same miss on test_clk with test_mode high and test_se low");
+    stop_clocks();
+    u_tester.test_mode = 1'b1;
+    u_tester.test_se = 1'b0;
+    #(test_period);
+    test_clock_run = 1;
+    group_miss(1'b1, 201, test_edge);
+
+    for (int e = 0; e < GROUP_EVENTS; e++) begin
+      note($sformatf("%s %0d edges after the accept on core_clk, %0d on test_clk", GROUP_EVENT_NAME[e],
+                     core_edge[e], test_edge[e]));
+      if (core_edge[e] < 0 || test_edge[e] != core_edge[e]) begin
+        fail($sformatf("scan group edges: %s %0d test_clk edges after the accept with test_mode high, %0d core_clk edges with it low",
+                       GROUP_EVENT_NAME[e], test_edge[e], core_edge[e]));
+      end
+    end
+
+    note("leave test_mode with every clock stopped and reset every domain");
+    stop_clocks();
+    u_tester.test_mode = 1'b0;
+    pin_force_on = 0;
+    #(test_period);
+    core_clock_run = 1;
+    fabric_clock_run = 1;
+    test_clock_run = 1;
+    test_reset();
+    repeat (3) @(posedge test_clk);
+    fabric_reset();
+    #(core_period * 0.37);
+    core_rst_n = 1'b0;
+    wait_core(4);
+    monitors(1);
+    u_ahb.enable = 0;
+    wait_core(4);
+    #(core_period * 0.41);
+    core_rst_n = 1'b1;
+    wait_ready();
+    u_ahb.enable = 1;
+    warm(0, 16, 1, 0);
+  endtask
+
   // Run selection
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -4039,12 +4549,19 @@
         test_resets();
         test_hold_resets();
       end
-      "ahb": test_ahb();
+      "ahb": begin
+        test_ahb();
+        test_hold_stall();
+      end
       "wrapper": begin
         test_wrapper();
         test_boundary();
+        test_group_edges();
+      end
+      "mbist": begin
+        test_mbist();
+        test_mbist_lengths();
       end
-      "mbist": test_mbist();
       "random": test_random();
       "protocol": test_protocol();
       "shift_power": test_shift_power();
@@ -4052,6 +4569,9 @@
       "boundary": test_boundary();
       "hold": test_hold();
       "hold_resets": test_hold_resets();
+      "hold_stall": test_hold_stall();
+      "mbist_lengths": test_mbist_lengths();
+      "group_edges": test_group_edges();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     drain();
