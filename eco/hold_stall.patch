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
