// QoS miss arbiter

module l2_qos_arbiter
  import l2_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // tenant configuration
  input  logic [63:0] fill_rate,
  input  logic [63:0] fill_burst,
  input  logic [63:0] wb_rate,
  input  logic [63:0] wb_burst,
  input  logic [47:0] mshr_reserve,
  input  logic [31:0] mem_class,
  // grant hold, one bit per tenant
  input  logic [7:0]  tenant_hold,
  // memory request credits
  input  logic        mem_req_credit,
  // queued entries from L3
  input  logic        push_valid,
  input  logic [2:0]  push_tenant,
  input  logic [5:0]  push_entry,
  input  logic        push_dirty,
  input  logic        free_valid,
  input  logic [2:0]  free_tenant,
  // east port state
  input  logic        east_busy,
  input  logic        evict_room,
  // grant, registered
  output logic        grant_valid,
  output logic [5:0]  grant_entry,
  output logic [2:0]  grant_tenant,
  output logic        grant_dirty,
  output logic [7:0]  grant_sequence,
  output logic [3:0]  grant_class,
  // status
  output logic [7:0]  queue_full,
  output logic [5:0]  mshrs_in_use,
  output logic [4:0]  queued_in_use
);

  localparam logic [7:0] RESET_TOKENS = 8'd16;

  // per-tenant queue of the two queued entries
  logic [1:0]  depth [TENANTS];
  logic [5:0]  head_entry [TENANTS];
  logic        head_dirty [TENANTS];
  logic [5:0]  tail_entry [TENANTS];
  logic        tail_dirty [TENANTS];

  // token buckets
  logic [7:0]  fill_accumulator [TENANTS];
  logic [7:0]  fill_tokens [TENANTS];
  logic [7:0]  wb_accumulator [TENANTS];
  logic [7:0]  wb_tokens [TENANTS];
  logic [8:0]  fill_sum [TENANTS];
  logic [8:0]  wb_sum [TENANTS];
  logic [7:0]  fill_keep [TENANTS];
  logic [7:0]  fill_spend [TENANTS];
  logic [7:0]  wb_keep [TENANTS];
  logic [7:0]  wb_spend [TENANTS];

  // MSHR use
  logic [5:0]  tenant_use [TENANTS];
  logic [5:0]  reserve [TENANTS];
  logic [5:0]  in_use;
  logic [4:0]  queued;
  logic [2:0]  claim_below;
  logic [2:0]  claim_change;
  logic [6:0]  claim_sum;
  logic        borrow_allowed;
  logic        claim_up;
  logic        claim_down;

  // memory credits
  logic        credit_in;
  logic [4:0]  credits;
  logic [5:0]  credits_keep;
  logic [4:0]  credits_one;
  logic [4:0]  credits_two;

  // grant
  logic [TENANTS-1:0] eligible;
  logic [TENANTS-1:0] after_last;
  logic [TENANTS-1:0] grant_select;
  logic [TENANTS-1:0] free_select;
  logic [TENANTS-1:0] push_select;
  logic [2:0]  last_grant;
  logic        granted;
  logic [2:0]  granted_tenant;
  logic [5:0]  granted_entry;
  logic        granted_dirty;
  logic [7:0]  sequence_count;
  logic        east_blocked;

  // checked invariants
  logic        push_room;
  logic [5:0]  free_use;

  function automatic logic [TENANTS-1:0] lowest(input logic [TENANTS-1:0] bits);
    logic [TENANTS-1:0] below;
    below = {bits[TENANTS-2:0], 1'b0};
    for (int step = 1; step < TENANTS; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  // register the credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= mem_req_credit;
    end
  end

  // prepare next counts with and without a grant
  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      logic [8:0] fill_total;
      logic [8:0] wb_total;
      logic [8:0] fill_limit;
      logic [8:0] wb_limit;
      fill_limit = {1'b0, fill_burst[8 * t +: 8]};
      wb_limit = {1'b0, wb_burst[8 * t +: 8]};
      fill_sum[t] = {1'b0, fill_accumulator[t]} + {1'b0, fill_rate[8 * t +: 8]};
      wb_sum[t] = {1'b0, wb_accumulator[t]} + {1'b0, wb_rate[8 * t +: 8]};
      fill_total = {1'b0, fill_tokens[t]} + {8'b0, fill_sum[t][8]};
      wb_total = {1'b0, wb_tokens[t]} + {8'b0, wb_sum[t][8]};
      fill_keep[t] = fill_total > fill_limit ? fill_limit[7:0] : fill_total[7:0];
      fill_spend[t] = fill_total - 9'd1 > fill_limit ? fill_limit[7:0] : 8'(fill_total - 9'd1);
      wb_keep[t] = wb_total > wb_limit ? wb_limit[7:0] : wb_total[7:0];
      wb_spend[t] = wb_total - 9'd1 > wb_limit ? wb_limit[7:0] : 8'(wb_total - 9'd1);
      reserve[t] = mshr_reserve[6 * t +: 6];
    end
    credits_keep = {1'b0, credits} + {5'b0, credit_in};
    credits_one = 5'(credits_keep - 6'd1);
    credits_two = 5'(credits_keep - 6'd2);
  end

  // find the eligible tenants
  assign east_blocked = east_busy || (grant_valid && grant_dirty);
  assign borrow_allowed = |(claim_below & claim_change);

  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      logic tokens_ready;
      logic mshr_ready;
      logic credit_ready;
      tokens_ready = fill_tokens[t] != 8'd0 && (!head_dirty[t] || wb_tokens[t] != 8'd0);
      mshr_ready = tenant_use[t] < reserve[t] || borrow_allowed;
      credit_ready = head_dirty[t] ? credits >= 5'd2 && evict_room : credits != 5'd0;
      // A held tenant's queue counts as empty here only: its entries stay queued in order.
      eligible[t] = (depth[t] != 2'd0 && !tenant_hold[t]) && tokens_ready && mshr_ready && credit_ready;
    end
    if (in_use >= 6'(MSHR_ENTRIES) || east_blocked) begin
      eligible = '0;
    end
  end

  // pick round robin after the last grant
  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      after_last[t] = 3'(t) > last_grant;
    end
    if (|(eligible & after_last)) begin
      grant_select = lowest(eligible & after_last);
    end else begin
      grant_select = lowest(eligible);
    end
    granted = |eligible;
    granted_tenant = '0;
    granted_entry = '0;
    granted_dirty = 1'b0;
    for (int t = 0; t < TENANTS; t++) begin
      if (grant_select[t]) begin
        granted_tenant = granted_tenant | 3'(t);
      end
      granted_entry = granted_entry | ({6{grant_select[t]}} & head_entry[t]);
      granted_dirty = granted_dirty | (grant_select[t] && head_dirty[t]);
      free_select[t] = free_valid && free_tenant == 3'(t);
      push_select[t] = push_valid && push_tenant == 3'(t);
    end
  end

  // update tokens, use and credits with the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TENANTS; t++) begin
        fill_accumulator[t] <= '0;
        fill_tokens[t] <= RESET_TOKENS;
        wb_accumulator[t] <= '0;
        wb_tokens[t] <= RESET_TOKENS;
        tenant_use[t] <= '0;
      end
      in_use <= '0;
      credits <= '0;
      last_grant <= '0;
      sequence_count <= '0;
    end else begin
      for (int t = 0; t < TENANTS; t++) begin
        fill_accumulator[t] <= fill_sum[t][7:0];
        wb_accumulator[t] <= wb_sum[t][7:0];
        fill_tokens[t] <= grant_select[t] ? fill_spend[t] : fill_keep[t];
        wb_tokens[t] <= grant_select[t] && head_dirty[t] ? wb_spend[t] : wb_keep[t];
        if (grant_select[t] && !free_select[t]) begin
          tenant_use[t] <= tenant_use[t] + 6'd1;
        end else if (free_select[t] && !grant_select[t]) begin
          tenant_use[t] <= tenant_use[t] - 6'd1;
        end
      end
      in_use <= in_use + {5'b0, granted} - {5'b0, free_valid};
      if (!granted) begin
        credits <= credits_keep[4:0];
      end else if (granted_dirty) begin
        credits <= credits_two;
      end else begin
        credits <= credits_one;
      end
      if (granted) begin
        last_grant <= granted_tenant;
        sequence_count <= sequence_count + 8'd1;
      end
    end
  end

  // keep the sum of reserved or used MSHRs one cycle behind, with its change
  // The sum is registered to keep the grant loop short; the registered change of the last
  // grant and free brings it up to date, so back-to-back grants see exact counts.
  always_comb begin
    claim_sum = '0;
    claim_up = 1'b0;
    claim_down = 1'b0;
    for (int t = 0; t < TENANTS; t++) begin
      claim_sum = claim_sum + {1'b0, tenant_use[t] > reserve[t] ? tenant_use[t] : reserve[t]};
      claim_up = claim_up || (grant_select[t] && !free_select[t] && tenant_use[t] >= reserve[t]);
      claim_down = claim_down || (free_select[t] && !grant_select[t] && tenant_use[t] > reserve[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_below <= '0;
      claim_change <= 3'b010;
    end else begin
      claim_below[0] <= claim_sum < 7'(MSHR_ENTRIES + 1);
      claim_below[1] <= claim_sum < 7'(MSHR_ENTRIES);
      claim_below[2] <= claim_sum < 7'(MSHR_ENTRIES - 1);
      claim_change[0] <= claim_down && !claim_up;
      claim_change[1] <= claim_up == claim_down;
      claim_change[2] <= claim_up && !claim_down;
    end
  end

  // queue two entries per tenant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TENANTS; t++) begin
        depth[t] <= '0;
      end
      queued <= '0;
    end else begin
      for (int t = 0; t < TENANTS; t++) begin
        depth[t] <= depth[t] + {1'b0, push_select[t]} - {1'b0, grant_select[t]};
      end
      queued <= queued + {4'b0, push_valid} - {4'b0, granted};
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TENANTS; t++) begin
      if (grant_select[t]) begin
        head_entry[t] <= tail_entry[t];
        head_dirty[t] <= tail_dirty[t];
      end
      if (push_select[t] && (depth[t] == 2'd0 || (depth[t] == 2'd1 && grant_select[t]))) begin
        head_entry[t] <= push_entry;
        head_dirty[t] <= push_dirty;
      end
      if (push_select[t] && (depth[t] == 2'd2 || (depth[t] == 2'd1 && !grant_select[t]))) begin
        tail_entry[t] <= push_entry;
        tail_dirty[t] <= push_dirty;
      end
    end
  end

  // register the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      grant_entry <= granted_entry;
      grant_tenant <= granted_tenant;
      grant_dirty <= granted_dirty;
      grant_sequence <= sequence_count;
      grant_class <= mem_class[4 * granted_tenant +: 4];
    end
  end

  // report occupancy
  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      queue_full[t] = depth[t] == 2'd2;
    end
  end

  assign mshrs_in_use = in_use;
  assign queued_in_use = queued;

  // check the counters
  assign push_room = depth[push_tenant] != 2'd2 || grant_select[push_tenant];
  assign free_use = tenant_use[free_tenant];

  tenant_queue_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    !push_valid || push_room);

  memory_credits_never_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    credits_keep <= 6'(CREDIT_MAX));

  mshr_cap_holds: assert property (@(posedge clk) disable iff (!rst_n)
    in_use <= 6'(MSHR_ENTRIES));

  mshr_free_when_used: assert property (@(posedge clk) disable iff (!rst_n)
    !free_valid || (free_use != 6'd0 && in_use != 6'd0));

endmodule
