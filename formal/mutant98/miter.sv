// QoS arbiter miter

module l2_qos_arbiter_miter
  import l2_pkg::*;
#(
  parameter bit PUSH_CONTRACT = 1'b0,
  parameter bit LEGAL_START = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] fill_rate,
  input  logic [63:0] fill_burst,
  input  logic [63:0] wb_rate,
  input  logic [63:0] wb_burst,
  input  logic [47:0] mshr_reserve,
  input  logic [31:0] mem_class,
  input  logic [7:0]  tenant_hold,
  input  logic        mem_req_credit,
  input  logic        push_valid,
  input  logic [2:0]  push_tenant,
  input  logic [5:0]  push_entry,
  input  logic        push_dirty,
  input  logic        free_valid,
  input  logic [2:0]  free_tenant,
  input  logic        east_busy,
  input  logic        evict_room
);

  logic        original_grant_valid;
  logic [5:0]  original_grant_entry;
  logic [2:0]  original_grant_tenant;
  logic        original_grant_dirty;
  logic [7:0]  original_grant_sequence;
  logic [3:0]  original_grant_class;
  logic [7:0]  original_queue_full;
  logic [5:0]  original_mshrs_in_use;
  logic [4:0]  original_queued_in_use;
  logic        mutant_grant_valid;
  logic [5:0]  mutant_grant_entry;
  logic [2:0]  mutant_grant_tenant;
  logic        mutant_grant_dirty;
  logic [7:0]  mutant_grant_sequence;
  logic [3:0]  mutant_grant_class;
  logic [7:0]  mutant_queue_full;
  logic [5:0]  mutant_mshrs_in_use;
  logic [4:0]  mutant_queued_in_use;

  // both copies on the same inputs
  l2_qos_arbiter u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .fill_rate     (fill_rate),
    .fill_burst    (fill_burst),
    .wb_rate       (wb_rate),
    .wb_burst      (wb_burst),
    .mshr_reserve  (mshr_reserve),
    .mem_class     (mem_class),
    .tenant_hold   (tenant_hold),
    .mem_req_credit(mem_req_credit),
    .push_valid    (push_valid),
    .push_tenant   (push_tenant),
    .push_entry    (push_entry),
    .push_dirty    (push_dirty),
    .free_valid    (free_valid),
    .free_tenant   (free_tenant),
    .east_busy     (east_busy),
    .evict_room    (evict_room),
    .grant_valid   (original_grant_valid),
    .grant_entry   (original_grant_entry),
    .grant_tenant  (original_grant_tenant),
    .grant_dirty   (original_grant_dirty),
    .grant_sequence(original_grant_sequence),
    .grant_class   (original_grant_class),
    .queue_full    (original_queue_full),
    .mshrs_in_use  (original_mshrs_in_use),
    .queued_in_use (original_queued_in_use)
  );

  l2_qos_arbiter_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .fill_rate     (fill_rate),
    .fill_burst    (fill_burst),
    .wb_rate       (wb_rate),
    .wb_burst      (wb_burst),
    .mshr_reserve  (mshr_reserve),
    .mem_class     (mem_class),
    .tenant_hold   (tenant_hold),
    .mem_req_credit(mem_req_credit),
    .push_valid    (push_valid),
    .push_tenant   (push_tenant),
    .push_entry    (push_entry),
    .push_dirty    (push_dirty),
    .free_valid    (free_valid),
    .free_tenant   (free_tenant),
    .east_busy     (east_busy),
    .evict_room    (evict_room),
    .grant_valid   (mutant_grant_valid),
    .grant_entry   (mutant_grant_entry),
    .grant_tenant  (mutant_grant_tenant),
    .grant_dirty   (mutant_grant_dirty),
    .grant_sequence(mutant_grant_sequence),
    .grant_class   (mutant_grant_class),
    .queue_full    (mutant_queue_full),
    .mshrs_in_use  (mutant_mshrs_in_use),
    .queued_in_use (mutant_queued_in_use)
  );

  // compare the state of the two copies
  logic [TENANTS-1:0] tenant_equal;
  logic [TENANTS-1:0] head_dirty_equal;
  logic [TENANTS-1:0] tail_dirty_equal;
  logic [TENANTS-1:0] depth_legal;
  logic [TENANTS-1:0] head_live;
  logic [TENANTS-1:0] tail_live;
  logic               shared_equal;
  logic               grant_equal;

  for (genvar t = 0; t < TENANTS; t++) begin : g_tenant
    assign tenant_equal[t] = u_original.depth[t] == u_mutant.depth[t]
                             && u_original.head_entry[t] == u_mutant.head_entry[t]
                             && u_original.tail_entry[t] == u_mutant.tail_entry[t]
                             && u_original.fill_accumulator[t] == u_mutant.fill_accumulator[t]
                             && u_original.fill_tokens[t] == u_mutant.fill_tokens[t]
                             && u_original.wb_accumulator[t] == u_mutant.wb_accumulator[t]
                             && u_original.wb_tokens[t] == u_mutant.wb_tokens[t]
                             && u_original.tenant_use[t] == u_mutant.tenant_use[t];
    assign head_dirty_equal[t] = u_original.head_dirty[t] == u_mutant.head_dirty[t];
    assign tail_dirty_equal[t] = u_original.tail_dirty[t] == u_mutant.tail_dirty[t];
    assign depth_legal[t] = u_original.depth[t] != 2'd3;
    assign head_live[t] = u_original.depth[t] != 2'd0;
    assign tail_live[t] = u_original.depth[t] == 2'd2;
  end

  assign shared_equal = u_original.in_use == u_mutant.in_use
                        && u_original.queued == u_mutant.queued
                        && u_original.credit_in == u_mutant.credit_in
                        && u_original.credits == u_mutant.credits
                        && u_original.last_grant == u_mutant.last_grant
                        && u_original.sequence_count == u_mutant.sequence_count
                        && u_original.claim_below == u_mutant.claim_below
                        && u_original.claim_change == u_mutant.claim_change;
  assign grant_equal = original_grant_valid == mutant_grant_valid
                       && original_grant_entry == mutant_grant_entry
                       && original_grant_tenant == mutant_grant_tenant
                       && original_grant_dirty == mutant_grant_dirty
                       && original_grant_sequence == mutant_grant_sequence
                       && original_grant_class == mutant_grant_class;

  // start both copies in one arbitrary state
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (&tenant_equal);
      assume (&head_dirty_equal);
      assume (&tail_dirty_equal);
      assume (shared_equal);
      assume (grant_equal);
    end
  end

  // A queue holds two entries, so a depth of 3 is reached only by a push into a full
  // queue. Reset clears the depth, and the push contract below keeps it at most 2.
  if (LEGAL_START) begin : g_start
    always_comb begin
      if (first) begin
        assume (&depth_legal);
      end
    end
  end

  // Hold the caller to the arbiter's own tenant_queue_never_overflows assertion, which
  // asks for no push into a full queue unless the same cycle grants that tenant. The
  // lookup stage asks more, since it parks a miss whose tenant has queue_full set.
  if (PUSH_CONTRACT) begin : g_contract
    always_comb begin
      assume (!rst_n || !push_valid || u_original.push_room);
    end
  end

  // the ports
  always_comb begin
    assert (original_grant_valid == mutant_grant_valid);
    assert (original_grant_entry == mutant_grant_entry);
    assert (original_grant_tenant == mutant_grant_tenant);
    assert (original_grant_dirty == mutant_grant_dirty);
    assert (original_grant_sequence == mutant_grant_sequence);
    assert (original_grant_class == mutant_grant_class);
    assert (original_queue_full == mutant_queue_full);
    assert (original_mshrs_in_use == mutant_mshrs_in_use);
    assert (original_queued_in_use == mutant_queued_in_use);
  end

  // Strengthen the induction. Only the dirty bits of an empty slot may differ: the head
  // one at depth 0 and the tail one below depth 2.
  if (PUSH_CONTRACT && LEGAL_START) begin : g_invariant
    always_comb begin
      assert (&tenant_equal);
      assert (shared_equal);
      assert (&depth_legal);
      assert (&(head_dirty_equal | ~head_live));
      assert (&(tail_dirty_equal | ~tail_live));
    end

    // the mutant's extra write does change the tail dirty bit
    always_comb begin
      cover (!tail_dirty_equal[0]);
      cover (!tail_dirty_equal[0] && u_original.depth[0] == 2'd1);
      cover (!head_dirty_equal[0]);
    end
  end

endmodule
