// Victim selection and pseudo-LRU

module l2_victim
  import l2_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,
  // L1
  input  logic        read_valid,
  input  logic [7:0]  read_set,
  input  logic [2:0]  read_tenant,
  input  logic        clear_valid,
  input  logic [7:0]  clear_set,
  // L2
  input  logic [39:0] way_quota,
  input  logic [15:0] valid_l2,
  // L3
  input  logic [15:0] held_l3,
  input  logic [15:0] valid_l3,
  output logic        any_legal,
  output logic [3:0]  victim_way,
  input  logic        touch,
  input  logic [3:0]  touch_way,
  input  logic        allocate,
  input  logic        allocate_old_valid,
  // MBIST
  input  logic        bist_active,
  input  logic        bist_clear,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [6:0]  bist_address,
  input  logic        bist_wbit,
  input  logic        bist_compare,
  input  logic        bist_ebit,
  output logic [1:0]  bist_fail
);

  localparam int OWNER_BITS = 3;

  // macro ports
  logic        macro_read [2];
  logic        macro_write [2];
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [63:0] row_read [2];

  // pipeline state
  logic        read_l2;
  logic [7:0]  set_l2;
  logic [2:0]  tenant_l2;
  logic [7:0]  tenant_select_l2;
  logic        read_l3;
  logic [7:0]  set_l3;
  logic [2:0]  tenant_l3;
  logic [7:0]  set_l3_next;
  logic [2:0]  tenant_l3_next;

  // L2 owner count
  logic [63:0] row_l2;
  logic [15:0] owned_l2;
  logic [1:0]  pair_count [8];
  logic [2:0]  quad_count [4];
  logic [3:0]  half_count [2];
  logic [4:0]  owned_count;
  logic [4:0]  quota_l2;
  logic [5:0]  quota_limit;
  logic [5:0]  threshold [5];
  logic [4:0]  at_quota_l2;

  // registered for L3
  logic [47:0] owners_q;
  logic [14:0] plru_q;
  logic [15:0] owned_q;
  logic [4:0]  at_quota_q;

  // last two row updates
  logic        update_valid;
  logic [7:0]  update_set;
  logic        update_allocate [2];
  logic [3:0]  update_way [2];
  logic [2:0]  update_tenant [2];
  logic        update_old_valid;
  logic [2:0]  update_old_owner;
  logic [14:0] update_plru [2];

  // compares of the updates with the operation entering L3
  logic        forward_match [2];
  logic        gain_match [2];
  logic        loss_match [2];

  // forwarded view at L3
  logic        forward [2];
  logic [14:0] plru_l3;
  logic [47:0] owners_l3;
  logic [15:0] owned_l3;
  logic [15:0] held_forward;
  logic [2:0]  gained;
  logic [2:0]  lost;
  logic        at_quota;
  logic [15:0] legal;
  logic [15:0] legal_invalid;
  logic [3:0]  invalid_way;
  logic [14:0] direction;
  logic [3:0]  walk_way;

  // update built at L3
  logic        write_enable;
  logic [3:0]  write_way;
  logic [14:0] plru_next;
  logic [14:0] plru_path;

  // read the macro of set[7] at L1
  always_comb begin
    macro_read[0] = read_valid && !read_set[7];
    macro_read[1] = read_valid && read_set[7];
  end

  for (genvar k = 0; k < 2; k++) begin : g_macro
    l2_sram_victim u_sram (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_se      (test_se),
      .read         (macro_read[k]),
      .read_address (read_set[6:0]),
      .read_data    (row_read[k]),
      .write        (macro_write[k]),
      .write_address(write_address),
      .write_data   (write_data),
      .write_mask   (write_mask),
      .bist_active  (bist_active),
      .bist_clear   (bist_clear),
      .bist_read    (bist_read),
      .bist_write   (bist_write),
      .bist_address (bist_address),
      .bist_wbit    (bist_wbit),
      .bist_compare (bist_compare),
      .bist_ebit    (bist_ebit),
      .bist_fail    (bist_fail[k])
    );
  end

  // pipeline the set and tenant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_l2 <= 1'b0;
      read_l3 <= 1'b0;
    end else begin
      read_l2 <= read_valid;
      read_l3 <= read_l2;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      set_l2 <= read_set;
      tenant_l2 <= read_tenant;
      for (int t = 0; t < 8; t++) begin
        tenant_select_l2[t] <= read_tenant == 3'(t);
      end
    end
  end

  // mark the valid ways the tenant owns
  always_comb begin
    row_l2 = set_l2[7] ? row_read[1] : row_read[0];
    for (int w = 0; w < WAYS; w++) begin
      owned_l2[w] = valid_l2[w] && row_l2[OWNER_BITS * w +: OWNER_BITS] == tenant_l2;
    end
  end

  // count them in a balanced tree
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      pair_count[p] = {1'b0, owned_l2[2 * p]} + {1'b0, owned_l2[2 * p + 1]};
    end
    for (int q = 0; q < 4; q++) begin
      quad_count[q] = {1'b0, pair_count[2 * q]} + {1'b0, pair_count[2 * q + 1]};
    end
    for (int h = 0; h < 2; h++) begin
      half_count[h] = {1'b0, quad_count[2 * h]} + {1'b0, quad_count[2 * h + 1]};
    end
    owned_count = {1'b0, half_count[0]} + {1'b0, half_count[1]};
  end

  // Pick the quota with a one-hot copy of the tenant to keep load off the owner compares.
  // Flag j is set when the count reaches the quota plus 2 minus j, for a forwarded change of j - 2.
  always_comb begin
    quota_l2 = '0;
    for (int t = 0; t < 8; t++) begin
      if (tenant_select_l2[t]) begin
        quota_l2 = quota_l2 | way_quota[5 * t +: 5];
      end
    end
    quota_limit = {1'b0, quota_l2} + 6'd2;
    for (int j = 0; j < 5; j++) begin
      threshold[j] = quota_limit > 6'(j) ? quota_limit - 6'(j) : 6'd0;
    end
  end

  // compare the count with each threshold
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      at_quota_l2[j] = {1'b0, owned_count} >= threshold[j];
    end
  end

  always_ff @(posedge clk) begin
    if (read_l2) begin
      set_l3 <= set_l2;
      tenant_l3 <= tenant_l2;
      owners_q <= row_l2[47:0];
      plru_q <= row_l2[PLRU_LSB +: PLRU_BITS];
      owned_q <= owned_l2;
      at_quota_q <= at_quota_l2;
    end
  end

  // apply allocations of the last two cycles, older first
  always_comb begin
    plru_l3 = plru_q;
    owners_l3 = owners_q;
    owned_l3 = owned_q;
    held_forward = held_l3;
    gained = '0;
    lost = '0;
    for (int k = 1; k >= 0; k--) begin
      forward[k] = forward_match[k];
      if (forward[k]) begin
        plru_l3 = update_plru[k];
      end
      for (int w = 0; w < WAYS; w++) begin
        if (forward[k] && update_allocate[k] && update_way[k] == 4'(w)) begin
          owners_l3[OWNER_BITS * w +: OWNER_BITS] = update_tenant[k];
          owned_l3[w] = gain_match[k];
          held_forward[w] = 1'b1;
        end
      end
      if (forward[k] && gain_match[k]) begin
        gained = gained + 3'd1;
      end
      if (forward[k] && loss_match[k]) begin
        lost = lost + 3'd1;
      end
    end
  end

  // select the quota flag by the forwarded change
  always_comb begin
    case ({gained[1:0], lost[1:0]})
      4'b00_00: at_quota = at_quota_q[2];
      4'b01_00: at_quota = at_quota_q[3];
      4'b10_00: at_quota = at_quota_q[4];
      4'b00_01: at_quota = at_quota_q[1];
      4'b00_10: at_quota = at_quota_q[0];
      4'b01_01: at_quota = at_quota_q[2];
      4'b10_01: at_quota = at_quota_q[3];
      4'b01_10: at_quota = at_quota_q[1];
      default:  at_quota = at_quota_q[2];
    endcase
  end

  // mark the legal victims
  always_comb begin
    legal = ~held_forward & (at_quota ? owned_l3 : 16'hffff);
    legal_invalid = legal & ~valid_l3;
    any_legal = |legal;
  end

  // take the lowest invalid legal way
  always_comb begin
    invalid_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (legal_invalid[w]) begin
        invalid_way = w[3:0];
      end
    end
  end

  // walk the tree towards a side that holds a legal victim
  always_comb begin
    for (int level = 0; level < 4; level++) begin
      for (int prefix = 0; prefix < (1 << level); prefix++) begin
        automatic logic [3:0] node = 4'((1 << level) - 1 + prefix);
        automatic int span = WAYS >> (level + 1);
        automatic logic [15:0] lower_mask = 16'(((1 << span) - 1) << (2 * prefix * span));
        automatic logic [15:0] upper_mask = 16'(lower_mask << span);
        automatic logic lower_legal = |(legal & lower_mask);
        automatic logic upper_legal = |(legal & upper_mask);
        direction[node] = plru_l3[node] ? upper_legal : !lower_legal;
      end
    end
    walk_way[3] = direction[0];
    walk_way[2] = direction[4'd1 + {3'b000, walk_way[3]}];
    walk_way[1] = direction[4'd3 + {2'b00, walk_way[3:2]}];
    walk_way[0] = direction[4'd7 + {1'b0, walk_way[3:1]}];
  end

  assign victim_way = |legal_invalid ? invalid_way : walk_way;

  // point the tree away from the way accessed
  always_comb begin
    write_enable = touch || allocate;
    write_way = allocate ? victim_way : touch_way;
    plru_path = '0;
    plru_path[0] = 1'b1;
    plru_path[4'd1 + {3'b000, write_way[3]}] = 1'b1;
    plru_path[4'd3 + {2'b00, write_way[3:2]}] = 1'b1;
    plru_path[4'd7 + {1'b0, write_way[3:1]}] = 1'b1;
    plru_next = plru_l3;
    plru_next[0] = !write_way[3];
    plru_next[4'd1 + {3'b000, write_way[3]}] = !write_way[2];
    plru_next[4'd3 + {2'b00, write_way[3:2]}] = !write_way[1];
    plru_next[4'd7 + {1'b0, write_way[3:1]}] = !write_way[0];
  end

  // write owner and tree bits at L3, or clear a row after reset
  always_comb begin
    if (clear_valid) begin
      macro_write[0] = !clear_set[7];
      macro_write[1] = clear_set[7];
      write_address = clear_set[6:0];
      write_data = '0;
      write_mask = '1;
    end else begin
      macro_write[0] = write_enable && !set_l3[7];
      macro_write[1] = write_enable && set_l3[7];
      write_address = set_l3[6:0];
      write_data = {1'b0, plru_next, {WAYS{tenant_l3}}};
      write_mask = {1'b0, plru_path, 48'b0};
      for (int w = 0; w < WAYS; w++) begin
        if (allocate && write_way == 4'(w)) begin
          write_mask[OWNER_BITS * w +: OWNER_BITS] = '1;
        end
      end
    end
  end

  // keep the last two updates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    update_set <= set_l3;
    update_allocate[0] <= allocate;
    update_way[0] <= write_way;
    update_tenant[0] <= tenant_l3;
    update_old_valid <= allocate_old_valid;
    update_old_owner <= owners_l3[OWNER_BITS * write_way +: OWNER_BITS];
    update_plru[0] <= plru_next;
    update_allocate[1] <= update_allocate[0];
    update_way[1] <= update_way[0];
    update_tenant[1] <= update_tenant[0];
    update_plru[1] <= update_plru[0];
  end

  // Compare both updates with the set and tenant that L3 holds next, a cycle early.
  // This takes the set and owner compares out of the victim choice at L3.
  assign set_l3_next = read_l2 ? set_l2 : set_l3;
  assign tenant_l3_next = read_l2 ? tenant_l2 : tenant_l3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_match[0] <= 1'b0;
      forward_match[1] <= 1'b0;
    end else begin
      forward_match[0] <= write_enable && set_l3 == set_l3_next;
      forward_match[1] <= update_valid && update_set == set_l3_next;
    end
  end

  always_ff @(posedge clk) begin
    gain_match[0] <= allocate && tenant_l3 == tenant_l3_next;
    gain_match[1] <= update_allocate[0] && update_tenant[0] == tenant_l3_next;
    loss_match[0] <= allocate && allocate_old_valid
                  && owners_l3[OWNER_BITS * write_way +: OWNER_BITS] == tenant_l3_next;
    loss_match[1] <= update_allocate[0] && update_old_valid && update_old_owner == tenant_l3_next;
  end

  // check victim state use
  victim_update_needs_lookup: assert property (@(posedge clk) disable iff (!rst_n)
    !(touch || allocate) || (read_l3 && !(touch && allocate)));

  allocate_needs_legal_way: assert property (@(posedge clk) disable iff (!rst_n)
    !allocate || legal[victim_way]);

endmodule
