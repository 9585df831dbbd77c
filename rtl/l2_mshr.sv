// Pending-line table

module l2_mshr
  import l2_pkg::*;
(
  input  logic [3:0]  clk_group,
  input  logic        rst_n,
  // L1
  input  logic        lookup_valid,
  input  logic [37:0] lookup_line,
  // L3 results
  output logic        pending_hit,
  output logic [5:0]  pending_entry,
  output logic        pending_filled,
  output logic        pending_full,
  output logic [1:0]  pending_slot,
  output logic        victim_held,
  output logic [5:0]  victim_entry,
  output logic [15:0] held_ways,
  output logic [5:0]  free_entry,
  // L3 updates
  input  logic        allocate,
  input  logic [2:0]  allocate_tenant,
  input  logic [3:0]  allocate_way,
  input  logic [29:0] allocate_victim_tag,
  input  logic        allocate_victim_dirty,
  input  logic        merge,
  input  logic        free_valid,
  input  logic [5:0]  free_index,
  // grant and east port
  input  logic        grant_valid,
  input  logic [5:0]  grant_entry,
  input  logic [5:0]  east_entry,
  output logic [37:0] east_line,
  output logic [29:0] east_victim_tag,
  output logic [3:0]  east_way,
  input  logic        writeback_valid,
  input  logic [5:0]  writeback_entry,
  // fill returns
  input  logic [5:0]  fill_entry,
  output logic        fill_issued,
  output logic [9:0]  fill_line,
  output logic [3:0]  fill_way,
  output logic [2:0]  fill_tenant,
  input  logic        fill_accept,
  // fill sequencer
  input  logic [5:0]  count_entry,
  output logic [2:0]  count_value
);

  localparam int ENTRIES = TABLE_ENTRIES;
  localparam int COPIES = (ENTRIES + 7) / 8;
  localparam int TABLE_GROUP = entry_group(0);
  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] ISSUED = 2'd2;
  localparam logic [1:0] FILLED = 2'd3;

  logic                clk;

  // line copies for the CAM
  logic                copy_valid [COPIES];
  logic [37:0]         copy_line [COPIES];
  logic                lookup_l2;
  logic                lookup_l3;
  logic [37:0]         line_l2;
  logic [37:0]         line_l3;

  // entry outputs
  logic [ENTRIES-1:0]  line_match;
  logic [ENTRIES-1:0]  victim_match;
  logic [15:0]         held_way [ENTRIES];
  logic [1:0]          state [ENTRIES];
  logic [37:0]         line [ENTRIES];
  logic [2:0]          tenant [ENTRIES];
  logic [3:0]          way [ENTRIES];
  logic [29:0]         victim_tag [ENTRIES];
  logic [ENTRIES-1:0]  victim_pending;
  logic [2:0]          count [ENTRIES];
  logic [ENTRIES-1:0]  in_use;

  // entry controls
  logic [ENTRIES-1:0]  free_vector;
  logic [ENTRIES-1:0]  free_lowest;
  logic [ENTRIES-1:0]  allocate_select;
  logic [ENTRIES-1:0]  merge_select;
  logic [ENTRIES-1:0]  free_select;
  logic [ENTRIES-1:0]  grant_select;
  logic [ENTRIES-1:0]  writeback_select;
  logic [ENTRIES-1:0]  fill_select;

  // allocations of the last two cycles
  logic                recent_valid [2];
  logic [5:0]          recent_entry [2];
  logic [37:0]         recent_line [2];
  logic [29:0]         recent_victim_tag [2];
  logic                recent_victim_dirty [2];
  logic [ENTRIES-1:0]  recent_line_select;
  logic [ENTRIES-1:0]  recent_victim_select;

  // L3 reread
  logic [ENTRIES-1:0]  pending_select;
  logic [ENTRIES-1:0]  victim_select;
  logic [15:0]         held_l2;
  logic [1:0]          pending_state;
  logic [2:0]          pending_count;

  assign clk = clk_group[TABLE_GROUP];

  function automatic logic [ENTRIES-1:0] decode(input logic [5:0] index);
    logic [ENTRIES-1:0] onehot;
    onehot = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      onehot[i] = index == i[5:0];
    end
    return onehot;
  endfunction

  function automatic logic [5:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (onehot[i]) begin
        index = index | i[5:0];
      end
    end
    return index;
  endfunction

  // keep the lowest set bit with a parallel prefix
  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] below;
    below = {bits[ENTRIES-2:0], 1'b0};
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  // register one line copy for each eight entries
  for (genvar g = 0; g < COPIES; g++) begin : g_copy
    localparam int COPY_GROUP = entry_group(8 * g);

    logic        valid_q;
    logic [37:0] line_q;

    always_ff @(posedge clk_group[COPY_GROUP]) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= lookup_valid;
      end
    end

    always_ff @(posedge clk_group[COPY_GROUP]) begin
      if (lookup_valid) begin
        line_q <= lookup_line;
      end
    end

    assign copy_valid[g] = valid_q;
    assign copy_line[g] = line_q;
  end

  // pipeline the line to L3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_l2 <= 1'b0;
      lookup_l3 <= 1'b0;
    end else begin
      lookup_l2 <= lookup_valid;
      lookup_l3 <= lookup_l2;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      line_l2 <= lookup_line;
    end
    if (lookup_l2) begin
      line_l3 <= line_l2;
    end
  end

  // decode the update targets
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      free_vector[i] = state[i] == FREE;
      in_use[i] = state[i] != FREE;
    end
    free_lowest = lowest(free_vector);
    allocate_select = allocate ? free_lowest : '0;
    merge_select = merge ? pending_select : '0;
    free_select = free_valid ? decode(free_index) : '0;
    grant_select = grant_valid ? decode(grant_entry) : '0;
    writeback_select = writeback_valid ? decode(writeback_entry) : '0;
    fill_select = fill_accept ? decode(fill_entry) : '0;
  end

  assign free_entry = encode(free_lowest);

  // place the entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    localparam int GROUP = entry_group(i);

    l2_mshr_entry u_entry (
      .clk                  (clk_group[GROUP]),
      .rst_n                (rst_n),
      .compare_valid        (copy_valid[i / 8]),
      .compare_line         (copy_line[i / 8]),
      .line_match           (line_match[i]),
      .victim_match         (victim_match[i]),
      .held_way             (held_way[i]),
      .allocate             (allocate_select[i]),
      .allocate_line        (line_l3),
      .allocate_tenant      (allocate_tenant),
      .allocate_way         (allocate_way),
      .allocate_victim_tag  (allocate_victim_tag),
      .allocate_victim_dirty(allocate_victim_dirty),
      .merge                (merge_select[i]),
      .grant                (grant_select[i]),
      .writeback            (writeback_select[i]),
      .fill                 (fill_select[i]),
      .free                 (free_select[i]),
      .state                (state[i]),
      .line                 (line[i]),
      .tenant               (tenant[i]),
      .way                  (way[i]),
      .victim_tag           (victim_tag[i]),
      .victim_pending       (victim_pending[i]),
      .count                (count[i])
    );
  end

  // gather the held ways of the set at L2
  always_comb begin
    held_l2 = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      held_l2 = held_l2 | held_way[i];
    end
  end

  always_ff @(posedge clk) begin
    held_ways <= held_l2;
  end

  // keep the last two allocations for the operations behind them
  // An entry allocated in the cycle before was not yet in the table at the L2 compare,
  // so L3 compares the line with these allocations as well.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid[0] <= 1'b0;
      recent_valid[1] <= 1'b0;
    end else begin
      recent_valid[0] <= allocate;
      recent_valid[1] <= recent_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    recent_entry[0] <= free_entry;
    recent_line[0] <= line_l3;
    recent_victim_tag[0] <= allocate_victim_tag;
    recent_victim_dirty[0] <= allocate_victim_dirty;
    recent_entry[1] <= recent_entry[0];
    recent_line[1] <= recent_line[0];
    recent_victim_tag[1] <= recent_victim_tag[0];
    recent_victim_dirty[1] <= recent_victim_dirty[0];
  end

  always_comb begin
    recent_line_select = '0;
    recent_victim_select = '0;
    for (int k = 0; k < 2; k++) begin
      if (recent_valid[k] && recent_line[k] == line_l3) begin
        recent_line_select = recent_line_select | decode(recent_entry[k]);
      end
      if (recent_valid[k] && recent_victim_dirty[k]
          && recent_line[k][SET_BITS-1:0] == line_l3[SET_BITS-1:0]
          && recent_victim_tag[k] == line_l3[LINE_BITS-1:SET_BITS]) begin
        recent_victim_select = recent_victim_select | decode(recent_entry[k]);
      end
    end
  end

  // reread the entry chosen by the L2 compare
  always_comb begin
    pending_select = (line_match | recent_line_select) & in_use;
    victim_select = (victim_match | recent_victim_select) & victim_pending;
    if (!lookup_l3) begin
      pending_select = '0;
      victim_select = '0;
    end
    pending_hit = |pending_select;
    pending_entry = encode(pending_select);
    victim_held = |victim_select;
    victim_entry = encode(victim_select);
    pending_state = '0;
    pending_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      pending_state = pending_state | ({2{pending_select[i]}} & state[i]);
      pending_count = pending_count | ({3{pending_select[i]}} & count[i]);
    end
    pending_filled = pending_state == FILLED;
    pending_full = pending_count == 3'(TARGETS_PER_ENTRY);
    pending_slot = pending_count[1:0];
  end

  // Read entries by compare, not by index: a six-bit index can name a
  // position past the table, which must read as zero rather than unknown.
  always_comb begin
    east_line = '0;
    east_victim_tag = '0;
    east_way = '0;
    fill_issued = 1'b0;
    fill_line = '0;
    fill_way = '0;
    fill_tenant = '0;
    count_value = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (east_entry == 6'(i)) begin
        east_line = line[i];
        east_victim_tag = victim_tag[i];
        east_way = way[i];
      end
      if (fill_entry == 6'(i)) begin
        fill_issued = state[i] == ISSUED;
        fill_line = line[i][9:0];
        fill_way = way[i];
        fill_tenant = tenant[i];
      end
      if (count_entry == 6'(i)) begin
        count_value = count[i];
      end
    end
  end

  // check the table
  table_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    !allocate || |free_vector);

  line_in_one_entry: assert property (@(posedge clk) disable iff (!rst_n)
    (pending_select & (pending_select - 1'b1)) == '0);

  victim_in_one_entry: assert property (@(posedge clk) disable iff (!rst_n)
    (victim_select & (victim_select - 1'b1)) == '0);

endmodule
