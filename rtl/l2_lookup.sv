// Lookup arbiter, L3 decision and replay

module l2_lookup
  import l2_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // invalidation after reset
  output logic        init_done,
  output logic        accept_enable,
  output logic        clear_valid,
  output logic [7:0]  clear_set,
  // new requests
  input  logic        request_valid,
  input  logic [63:0] request_data,
  output logic        request_pop,
  // data-partition credits
  input  logic        credit_available,
  output logic        credit_take,
  output logic        credit_return,
  // fill sequencer
  input  logic        sequence_valid,
  input  logic        sequence_fill,
  input  logic [5:0]  sequence_entry,
  input  logic [7:0]  sequence_set,
  input  logic [3:0]  sequence_way,
  input  logic [2:0]  sequence_tenant,
  input  logic [1:0]  sequence_slot,
  input  logic        sequence_last,
  output logic        sequence_take,
  // evict queue
  input  logic        evict_valid,
  input  logic [5:0]  evict_entry,
  input  logic [7:0]  evict_set,
  input  logic [3:0]  evict_way,
  input  logic [2:0]  evict_tenant,
  output logic        evict_take,
  // L1 reads
  input  logic        tag_write_pending,
  output logic        lookup_valid,
  output logic [37:0] lookup_line,
  output logic [2:0]  lookup_tenant,
  output logic        target_read,
  output logic [1:0]  target_read_bank,
  output logic [5:0]  target_read_row,
  // L2 target data
  input  logic [25:0] target_data,
  // L3 tag state
  input  logic        hit,
  input  logic [3:0]  hit_way,
  input  logic        hit_dirty,
  input  logic        victim_valid,
  input  logic        victim_dirty,
  // L3 victim choice
  input  logic        any_legal,
  // L3 table state
  input  logic        pending_hit,
  input  logic [5:0]  pending_entry,
  input  logic        pending_filled,
  input  logic        pending_full,
  input  logic [1:0]  pending_slot,
  input  logic        victim_held,
  input  logic [5:0]  victim_entry,
  input  logic [5:0]  free_entry,
  input  logic [7:0]  queue_full,
  // L3 updates
  output logic        allocate,
  output logic        allocate_write,
  output logic        merge,
  output logic        touch,
  output logic        set_dirty,
  output logic [2:0]  tenant_l3,
  output logic        target_write,
  output logic [1:0]  target_write_bank,
  output logic [5:0]  target_write_row,
  output logic [25:0] target_write_data,
  output logic        push_dirty,
  output logic        free_valid,
  output logic [5:0]  free_index,
  output logic [2:0]  free_tenant,
  // north command at L3
  output logic        command_valid,
  output logic [47:0] command_data,
  // events from the east port and the arbiter
  input  logic        writeback_event,
  input  logic [5:0]  writeback_event_entry,
  input  logic        queue_event,
  input  logic [2:0]  queue_event_tenant,
  // status and counter events
  output logic [3:0]  replay_in_use,
  // a new request waits and the admission rule refuses it (release 1.3)
  output logic        admission_refused,
  output logic        hit_event,
  output logic        miss_event,
  output logic        merge_event,
  output logic [2:0]  event_tenant
);

  localparam logic [2:0] EVENT_BEHIND = 3'd0;
  localparam logic [2:0] EVENT_WRITEBACK = 3'd1;
  localparam logic [2:0] EVENT_FREE = 3'd2;
  localparam logic [2:0] EVENT_QUEUE = 3'd3;
  localparam logic [2:0] EVENT_SET = 3'd4;

  typedef struct packed {
    logic        lookup;
    logic        fresh;
    logic        fill;
    logic        target;
    logic        evict;
    logic [63:0] request;
    logic [2:0]  replay_index;
    logic [5:0]  entry;
    logic [7:0]  set;
    logic [3:0]  way;
    logic [2:0]  tenant;
    logic [1:0]  slot;
    logic        last;
  } operation_t;

  // invalidation sweep
  logic        clearing;
  logic [7:0]  clear_count;

  // stages
  logic        valid_l1;
  logic        valid_l2;
  logic        valid_l3;
  operation_t  operation_l1;
  operation_t  operation_l2;
  operation_t  operation_l3;
  logic [25:0] target_l3;

  // replay queue
  logic        wake_valid;
  logic [2:0]  wake_index;
  logic [63:0] wake_request;
  logic        line_waiting;
  logic [2:0]  behind_index;
  logic        park;
  logic [2:0]  park_event;
  logic [7:0]  park_param;
  logic [3:0]  replay_free;
  logic [1:0]  fresh_in_flight;
  logic        admit;

  // L3 request fields
  logic [7:0]  set_l3;
  logic        write_l3;
  logic [3:0]  mask_l3;
  logic [17:0] id_l3;
  logic        lookup_l3;
  logic        take_hit;
  logic        take_merge;
  logic        park_behind;
  logic        park_writeback;
  logic        park_free;
  logic        park_queue;
  logic        park_set;

  // checked invariants
  logic [3:0]  north_sources;
  logic [3:0]  l1_kinds;

  // sweep every tag and victim row once after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_count <= '0;
      init_done <= 1'b0;
    end else if (clearing) begin
      clear_count <= clear_count + 8'd1;
      if (clear_count == 8'(SETS - 1)) begin
        clearing <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  assign clear_valid = clearing;
  assign clear_set = clear_count;
  assign accept_enable = init_done || (clearing && clear_count == 8'(SETS - 1));

  // admit a request only while it and every new request in flight can still park
  always_comb begin
    fresh_in_flight = 2'd0;
    if (valid_l2 && operation_l2.fresh) begin
      fresh_in_flight = fresh_in_flight + 2'd1;
    end
    if (valid_l3 && operation_l3.fresh) begin
      fresh_in_flight = fresh_in_flight + 2'd1;
    end
    admit = replay_free > {2'b00, fresh_in_flight};
  end

  assign admission_refused = request_valid && !admit;

  // pick one operation at L1
  always_comb begin
    valid_l1 = 1'b0;
    operation_l1 = '0;
    request_pop = 1'b0;
    sequence_take = 1'b0;
    evict_take = 1'b0;
    if (!clearing && !tag_write_pending && credit_available) begin
      if (sequence_valid) begin
        sequence_take = 1'b1;
        valid_l1 = 1'b1;
        operation_l1.fill = sequence_fill;
        operation_l1.target = !sequence_fill;
        operation_l1.entry = sequence_entry;
        operation_l1.set = sequence_set;
        operation_l1.way = sequence_way;
        operation_l1.tenant = sequence_tenant;
        operation_l1.slot = sequence_slot;
        operation_l1.last = sequence_last;
      end else if (evict_valid) begin
        evict_take = 1'b1;
        valid_l1 = 1'b1;
        operation_l1.evict = 1'b1;
        operation_l1.entry = evict_entry;
        operation_l1.set = evict_set;
        operation_l1.way = evict_way;
        operation_l1.tenant = evict_tenant;
      end else if (wake_valid) begin
        valid_l1 = 1'b1;
        operation_l1.lookup = 1'b1;
        operation_l1.request = wake_request;
        operation_l1.replay_index = wake_index;
      end else if (request_valid && admit) begin
        request_pop = 1'b1;
        valid_l1 = 1'b1;
        operation_l1.lookup = 1'b1;
        operation_l1.fresh = 1'b1;
        operation_l1.request = request_data;
      end
    end
    credit_take = valid_l1;
  end

  // drive the L1 reads
  assign lookup_valid = operation_l1.lookup;
  assign lookup_line = operation_l1.request[LINE_BITS-1:0];
  assign lookup_tenant = operation_l1.request[REQ_TENANT_LSB +: 3];
  assign target_read = operation_l1.target;
  assign target_read_bank = operation_l1.slot;
  assign target_read_row = operation_l1.entry;

  // advance the stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_l2 <= 1'b0;
      valid_l3 <= 1'b0;
    end else begin
      valid_l2 <= valid_l1;
      valid_l3 <= valid_l2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_l1) begin
      operation_l2 <= operation_l1;
    end
    if (valid_l2) begin
      operation_l3 <= operation_l2;
    end
    if (valid_l2 && operation_l2.target) begin
      target_l3 <= target_data;
    end
  end

  // decide a lookup by the first rule that applies
  assign lookup_l3 = valid_l3 && operation_l3.lookup;
  assign set_l3 = operation_l3.request[REQ_SET_LSB +: SET_BITS];
  assign write_l3 = operation_l3.request[REQ_WRITE_BIT];
  assign mask_l3 = operation_l3.request[REQ_MASK_LSB +: 4];
  assign id_l3 = operation_l3.request[REQ_ID_LSB +: ID_BITS];
  assign tenant_l3 = operation_l3.request[REQ_TENANT_LSB +: 3];

  always_comb begin
    park_behind = 1'b0;
    park_writeback = 1'b0;
    take_merge = 1'b0;
    park_free = 1'b0;
    take_hit = 1'b0;
    park_queue = 1'b0;
    park_set = 1'b0;
    allocate = 1'b0;
    if (lookup_l3) begin
      if (line_waiting) begin
        park_behind = 1'b1;
      end else if (victim_held) begin
        park_writeback = 1'b1;
      end else if (pending_hit && !pending_filled && !pending_full) begin
        take_merge = 1'b1;
      end else if (pending_hit) begin
        park_free = 1'b1;
      end else if (hit) begin
        take_hit = 1'b1;
      end else if (queue_full[tenant_l3]) begin
        park_queue = 1'b1;
      end else if (!any_legal) begin
        park_set = 1'b1;
      end else begin
        allocate = 1'b1;
      end
    end
  end

  // park with the event that wakes the operation
  always_comb begin
    park = park_behind || park_writeback || park_free || park_queue || park_set;
    park_event = EVENT_SET;
    park_param = set_l3;
    if (park_behind) begin
      park_event = EVENT_BEHIND;
      park_param = {5'b0, behind_index};
    end else if (park_writeback) begin
      park_event = EVENT_WRITEBACK;
      park_param = {2'b0, victim_entry};
    end else if (park_free) begin
      park_event = EVENT_FREE;
      park_param = {2'b0, pending_entry};
    end else if (park_queue) begin
      park_event = EVENT_QUEUE;
      park_param = {5'b0, tenant_l3};
    end
  end

  l2_replay u_replay (
    .clk                  (clk),
    .rst_n                (rst_n),
    .wake_valid           (wake_valid),
    .wake_index           (wake_index),
    .wake_request         (wake_request),
    .wake_take            (valid_l1 && operation_l1.lookup && !operation_l1.fresh),
    .compare_valid        (operation_l1.lookup),
    .compare_line         (operation_l1.request[LINE_BITS-1:0]),
    .lookup_valid         (lookup_l3),
    .lookup_woken         (!operation_l3.fresh),
    .lookup_index         (operation_l3.replay_index),
    .lookup_request       (operation_l3.request),
    .line_waiting         (line_waiting),
    .behind_index         (behind_index),
    .park                 (park),
    .park_event           (park_event),
    .park_param           (park_param),
    .free_event           (free_valid),
    .free_event_entry     (free_index),
    .free_event_set       (operation_l3.set),
    .writeback_event      (writeback_event),
    .writeback_event_entry(writeback_event_entry),
    .queue_event          (queue_event),
    .queue_event_tenant   (queue_event_tenant),
    .free_count           (replay_free),
    .in_use               (replay_in_use)
  );

  // update tags, victim row, table and targets
  always_comb begin
    allocate_write = write_l3;
    merge = take_merge;
    touch = take_hit;
    set_dirty = write_l3 && !hit_dirty && (take_hit || take_merge);
    push_dirty = victim_valid && victim_dirty;
    target_write = allocate || take_merge;
    target_write_bank = allocate ? 2'd0 : pending_slot;
    target_write_row = allocate ? free_entry : pending_entry;
    target_write_data = '0;
    target_write_data[TGT_ID_LSB +: ID_BITS] = id_l3;
    target_write_data[TGT_WRITE_BIT] = write_l3;
    target_write_data[TGT_MASK_LSB +: 4] = mask_l3;
    target_write_data[TGT_TENANT_LSB +: 3] = tenant_l3;
    free_valid = valid_l3 && operation_l3.target && operation_l3.last;
    free_index = operation_l3.entry;
    free_tenant = operation_l3.tenant;
    credit_return = lookup_l3 && !take_hit;
  end

  // build the north command
  always_comb begin
    command_valid = take_hit || (valid_l3 && (operation_l3.fill || operation_l3.target || operation_l3.evict));
    command_data = '0;
    if (take_hit) begin
      command_data[CMD_KIND_LSB +: 2] = write_l3 ? CMD_WRITE : CMD_READ;
      command_data[CMD_SET_LSB +: SET_BITS] = set_l3;
      command_data[CMD_WAY_LSB +: 4] = hit_way;
      command_data[CMD_MASK_LSB +: 4] = mask_l3;
      command_data[CMD_TENANT_LSB +: 3] = tenant_l3;
      command_data[CMD_ID_LSB +: ID_BITS] = id_l3;
    end else if (operation_l3.target) begin
      command_data[CMD_KIND_LSB +: 2] = target_l3[TGT_WRITE_BIT] ? CMD_WRITE : CMD_READ;
      command_data[CMD_SET_LSB +: SET_BITS] = operation_l3.set;
      command_data[CMD_WAY_LSB +: 4] = operation_l3.way;
      command_data[CMD_MASK_LSB +: 4] = target_l3[TGT_MASK_LSB +: 4];
      command_data[CMD_TENANT_LSB +: 3] = target_l3[TGT_TENANT_LSB +: 3];
      command_data[CMD_ID_LSB +: ID_BITS] = target_l3[TGT_ID_LSB +: ID_BITS];
      command_data[CMD_ENTRY_LSB +: ENTRY_BITS] = operation_l3.entry;
      command_data[CMD_SLOT_LSB +: 2] = operation_l3.slot;
      command_data[CMD_MERGED_BIT] = 1'b1;
    end else begin
      command_data[CMD_KIND_LSB +: 2] = operation_l3.fill ? CMD_FILL : CMD_EVICT;
      command_data[CMD_SET_LSB +: SET_BITS] = operation_l3.set;
      command_data[CMD_WAY_LSB +: 4] = operation_l3.way;
      command_data[CMD_MASK_LSB +: 4] = 4'hf;
      command_data[CMD_TENANT_LSB +: 3] = operation_l3.tenant;
      command_data[CMD_ENTRY_LSB +: ENTRY_BITS] = operation_l3.entry;
    end
  end

  // pulse the counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_event <= 1'b0;
      miss_event <= 1'b0;
      merge_event <= 1'b0;
    end else begin
      hit_event <= take_hit;
      miss_event <= allocate;
      merge_event <= take_merge;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_tenant <= '0;
    end else if (lookup_l3) begin
      event_tenant <= tenant_l3;
    end
  end

  // check the north port and the pipeline
  assign north_sources = {take_hit, valid_l3 && operation_l3.fill, valid_l3 && operation_l3.target,
                          valid_l3 && operation_l3.evict};
  assign l1_kinds = {operation_l1.lookup, operation_l1.fill, operation_l1.target, operation_l1.evict};

  one_north_command: assert property (@(posedge clk) disable iff (!rst_n)
    (north_sources & (north_sources - 4'd1)) == 4'd0);

  one_operation_kind: assert property (@(posedge clk) disable iff (!rst_n)
    !valid_l1 || (l1_kinds != 4'd0 && (l1_kinds & (l1_kinds - 4'd1)) == 4'd0));

  merge_line_in_tags: assert property (@(posedge clk) disable iff (!rst_n)
    !take_merge || hit);

  new_park_has_room: assert property (@(posedge clk) disable iff (!rst_n)
    !(park && operation_l3.fresh) || replay_free != 4'd0);

endmodule
