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
