// Lookup and miss-control core

module l2_core
  import l2_pkg::*;
(
  input  logic [3:0]  clk_group,
  input  logic        rst_n,
  input  logic        test_se,
  // south
  input  logic        xbar_req_valid,
  input  logic [63:0] xbar_req_data,
  output logic        xbar_req_ready,
  // north
  output logic        dp_cmd_valid,
  output logic [47:0] dp_cmd_data,
  input  logic        dp_cmd_credit,
  // east
  output logic        mem_req_valid,
  output logic [63:0] mem_req_data,
  output logic        mem_fill_credit,
  input  logic        mem_req_credit,
  input  logic        mem_fill_valid,
  input  logic [15:0] mem_fill_data,
  // tenant configuration
  input  logic [63:0] fill_rate,
  input  logic [63:0] fill_burst,
  input  logic [63:0] wb_rate,
  input  logic [63:0] wb_burst,
  input  logic [39:0] way_quota,
  input  logic [47:0] mshr_reserve,
  input  logic [31:0] mem_class,
  input  logic [7:0]  tenant_hold,
  // status and counter events
  output logic        init_done,
  output logic [5:0]  mshrs_in_use,
  output logic [4:0]  queued_in_use,
  output logic [3:0]  replay_in_use,
  output logic        admission_refused,
  output logic        hit_event,
  output logic        miss_event,
  output logic        merge_event,
  output logic [2:0]  event_tenant,
  output logic        fill_check_error,
  // MBIST
  input  logic        bist_active,
  input  logic        bist_clear,
  input  logic        tag_bist_read,
  input  logic        tag_bist_write,
  input  logic [7:0]  tag_bist_addr,
  input  logic        tag_bist_wbit,
  input  logic        tag_bist_compare,
  input  logic        tag_bist_ebit,
  input  logic        victim_bist_read,
  input  logic        victim_bist_write,
  input  logic [6:0]  victim_bist_addr,
  input  logic        victim_bist_wbit,
  input  logic        victim_bist_compare,
  input  logic        victim_bist_ebit,
  input  logic        target_bist_read,
  input  logic        target_bist_write,
  input  logic [5:0]  target_bist_addr,
  input  logic        target_bist_wbit,
  input  logic        target_bist_compare,
  input  logic        target_bist_ebit,
  output logic [9:0]  bist_fail
);

  // ingress
  logic        accept_enable;
  logic        request_valid;
  logic [63:0] request_data;
  logic        request_pop;

  // L1
  logic        clear_valid;
  logic [7:0]  clear_set;
  logic        tag_write_pending;
  logic        lookup_valid;
  logic [37:0] lookup_line;
  logic [2:0]  lookup_tenant;
  logic        target_read;
  logic [1:0]  target_read_bank;
  logic [5:0]  target_read_row;

  // L2
  logic [15:0] valid_l2;
  logic [25:0] target_data;

  // L3 state
  logic [15:0] valid_l3;
  logic        hit;
  logic [3:0]  hit_way;
  logic        hit_dirty;
  logic [3:0]  victim_way;
  logic        victim_valid;
  logic        victim_dirty;
  logic [29:0] victim_tag;
  logic        any_legal;
  logic        pending_hit;
  logic [5:0]  pending_entry;
  logic        pending_filled;
  logic        pending_full;
  logic [1:0]  pending_slot;
  logic        victim_held;
  logic [5:0]  victim_entry;
  logic [15:0] held_ways;
  logic [5:0]  free_entry;
  logic [7:0]  queue_full;

  // L3 updates
  logic        allocate;
  logic        allocate_write;
  logic        merge;
  logic        touch;
  logic        set_dirty;
  logic [2:0]  tenant_l3;
  logic        target_write;
  logic [1:0]  target_write_bank;
  logic [5:0]  target_write_row;
  logic [25:0] target_write_data;
  logic        push_dirty;
  logic        free_valid;
  logic [5:0]  free_index;
  logic [2:0]  free_tenant;
  logic        command_valid;
  logic [47:0] command_data;

  // credits
  logic        credit_available;
  logic        credit_take;
  logic        credit_return;

  // grant and east port
  logic        grant_valid;
  logic [5:0]  grant_entry;
  logic [2:0]  grant_tenant;
  logic        grant_dirty;
  logic [7:0]  grant_sequence;
  logic [3:0]  grant_class;
  logic [5:0]  east_entry;
  logic [37:0] east_line;
  logic [29:0] east_victim_tag;
  logic [3:0]  east_way;
  logic        east_busy;
  logic        evict_room;
  logic        writeback_valid;
  logic [5:0]  writeback_entry;

  // evict queue and fill sequencer
  logic        evict_valid;
  logic [5:0]  evict_entry;
  logic [7:0]  evict_set;
  logic [3:0]  evict_way;
  logic [2:0]  evict_tenant;
  logic        evict_take;
  logic [5:0]  fill_entry;
  logic        fill_issued;
  logic [9:0]  fill_line;
  logic [3:0]  fill_way;
  logic [2:0]  fill_tenant;
  logic        fill_accept;
  logic        sequence_valid;
  logic        sequence_fill;
  logic [5:0]  sequence_entry;
  logic [7:0]  sequence_set;
  logic [3:0]  sequence_way;
  logic [2:0]  sequence_tenant;
  logic [1:0]  sequence_slot;
  logic        sequence_last;
  logic        sequence_take;
  logic [5:0]  count_entry;
  logic [2:0]  count_value;

  l2_ingress u_ingress (
    .clk           (clk_group[GROUP_INGRESS]),
    .rst_n         (rst_n),
    .accept_enable (accept_enable),
    .xbar_req_valid(xbar_req_valid),
    .xbar_req_data (xbar_req_data),
    .xbar_req_ready(xbar_req_ready),
    .head_valid    (request_valid),
    .head_data     (request_data),
    .pop           (request_pop)
  );

  l2_lookup u_lookup (
    .clk                  (clk_group[GROUP_LOOKUP]),
    .rst_n                (rst_n),
    .init_done            (init_done),
    .accept_enable        (accept_enable),
    .clear_valid          (clear_valid),
    .clear_set            (clear_set),
    .request_valid        (request_valid),
    .request_data         (request_data),
    .request_pop          (request_pop),
    .credit_available     (credit_available),
    .credit_take          (credit_take),
    .credit_return        (credit_return),
    .sequence_valid       (sequence_valid),
    .sequence_fill        (sequence_fill),
    .sequence_entry       (sequence_entry),
    .sequence_set         (sequence_set),
    .sequence_way         (sequence_way),
    .sequence_tenant      (sequence_tenant),
    .sequence_slot        (sequence_slot),
    .sequence_last        (sequence_last),
    .sequence_take        (sequence_take),
    .evict_valid          (evict_valid),
    .evict_entry          (evict_entry),
    .evict_set            (evict_set),
    .evict_way            (evict_way),
    .evict_tenant         (evict_tenant),
    .evict_take           (evict_take),
    .tag_write_pending    (tag_write_pending),
    .lookup_valid         (lookup_valid),
    .lookup_line          (lookup_line),
    .lookup_tenant        (lookup_tenant),
    .target_read          (target_read),
    .target_read_bank     (target_read_bank),
    .target_read_row      (target_read_row),
    .target_data          (target_data),
    .hit                  (hit),
    .hit_way              (hit_way),
    .hit_dirty            (hit_dirty),
    .victim_valid         (victim_valid),
    .victim_dirty         (victim_dirty),
    .any_legal            (any_legal),
    .pending_hit          (pending_hit),
    .pending_entry        (pending_entry),
    .pending_filled       (pending_filled),
    .pending_full         (pending_full),
    .pending_slot         (pending_slot),
    .victim_held          (victim_held),
    .victim_entry         (victim_entry),
    .free_entry           (free_entry),
    .queue_full           (queue_full),
    .allocate             (allocate),
    .allocate_write       (allocate_write),
    .merge                (merge),
    .touch                (touch),
    .set_dirty            (set_dirty),
    .tenant_l3            (tenant_l3),
    .target_write         (target_write),
    .target_write_bank    (target_write_bank),
    .target_write_row     (target_write_row),
    .target_write_data    (target_write_data),
    .push_dirty           (push_dirty),
    .free_valid           (free_valid),
    .free_index           (free_index),
    .free_tenant          (free_tenant),
    .command_valid        (command_valid),
    .command_data         (command_data),
    .writeback_event      (writeback_valid),
    .writeback_event_entry(writeback_entry),
    .queue_event          (grant_valid),
    .queue_event_tenant   (grant_tenant),
    .replay_in_use        (replay_in_use),
    .admission_refused    (admission_refused),
    .hit_event            (hit_event),
    .miss_event           (miss_event),
    .merge_event          (merge_event),
    .event_tenant         (event_tenant)
  );

  l2_tag_array u_tag_array (
    .clk           (clk_group[GROUP_TAG_ARRAY]),
    .rst_n         (rst_n),
    .test_se       (test_se),
    .read_valid    (lookup_valid),
    .read_set      (lookup_line[SET_BITS-1:0]),
    .read_tag      (lookup_line[LINE_BITS-1:SET_BITS]),
    .clear_valid   (clear_valid),
    .clear_set     (clear_set),
    .write_pending (tag_write_pending),
    .valid_l2      (valid_l2),
    .valid_l3      (valid_l3),
    .hit           (hit),
    .hit_way       (hit_way),
    .hit_dirty     (hit_dirty),
    .victim_way    (victim_way),
    .victim_valid  (victim_valid),
    .victim_dirty  (victim_dirty),
    .victim_tag    (victim_tag),
    .allocate      (allocate),
    .allocate_dirty(allocate_write),
    .set_dirty     (set_dirty),
    .bist_active   (bist_active),
    .bist_clear    (bist_clear),
    .bist_read     (tag_bist_read),
    .bist_write    (tag_bist_write),
    .bist_address  (tag_bist_addr),
    .bist_wbit     (tag_bist_wbit),
    .bist_compare  (tag_bist_compare),
    .bist_ebit     (tag_bist_ebit),
    .bist_fail     (bist_fail[3:0])
  );

  l2_victim u_victim (
    .clk               (clk_group[GROUP_VICTIM]),
    .rst_n             (rst_n),
    .test_se           (test_se),
    .read_valid        (lookup_valid),
    .read_set          (lookup_line[SET_BITS-1:0]),
    .read_tenant       (lookup_tenant),
    .clear_valid       (clear_valid),
    .clear_set         (clear_set),
    .way_quota         (way_quota),
    .valid_l2          (valid_l2),
    .held_l3           (held_ways),
    .valid_l3          (valid_l3),
    .any_legal         (any_legal),
    .victim_way        (victim_way),
    .touch             (touch),
    .touch_way         (hit_way),
    .allocate          (allocate),
    .allocate_old_valid(victim_valid),
    .bist_active       (bist_active),
    .bist_clear        (bist_clear),
    .bist_read         (victim_bist_read),
    .bist_write        (victim_bist_write),
    .bist_address      (victim_bist_addr),
    .bist_wbit         (victim_bist_wbit),
    .bist_compare      (victim_bist_compare),
    .bist_ebit         (victim_bist_ebit),
    .bist_fail         (bist_fail[5:4])
  );

  l2_mshr u_mshr (
    .clk_group            (clk_group),
    .rst_n                (rst_n),
    .lookup_valid         (lookup_valid),
    .lookup_line          (lookup_line),
    .pending_hit          (pending_hit),
    .pending_entry        (pending_entry),
    .pending_filled       (pending_filled),
    .pending_full         (pending_full),
    .pending_slot         (pending_slot),
    .victim_held          (victim_held),
    .victim_entry         (victim_entry),
    .held_ways            (held_ways),
    .free_entry           (free_entry),
    .allocate             (allocate),
    .allocate_tenant      (tenant_l3),
    .allocate_way         (victim_way),
    .allocate_victim_tag  (victim_tag),
    .allocate_victim_dirty(push_dirty),
    .merge                (merge),
    .free_valid           (free_valid),
    .free_index           (free_index),
    .grant_valid          (grant_valid),
    .grant_entry          (grant_entry),
    .east_entry           (east_entry),
    .east_line            (east_line),
    .east_victim_tag      (east_victim_tag),
    .east_way             (east_way),
    .writeback_valid      (writeback_valid),
    .writeback_entry      (writeback_entry),
    .fill_entry           (fill_entry),
    .fill_issued          (fill_issued),
    .fill_line            (fill_line),
    .fill_way             (fill_way),
    .fill_tenant          (fill_tenant),
    .fill_accept          (fill_accept),
    .count_entry          (count_entry),
    .count_value          (count_value)
  );

  l2_targets u_targets (
    .clk          (clk_group[GROUP_TARGETS]),
    .rst_n        (rst_n),
    .test_se      (test_se),
    .read_valid   (target_read),
    .read_bank    (target_read_bank),
    .read_row     (target_read_row),
    .read_data    (target_data),
    .write_valid  (target_write),
    .write_bank   (target_write_bank),
    .write_row    (target_write_row),
    .write_data   (target_write_data),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_read    (target_bist_read),
    .bist_write   (target_bist_write),
    .bist_address (target_bist_addr),
    .bist_wbit    (target_bist_wbit),
    .bist_compare (target_bist_compare),
    .bist_ebit    (target_bist_ebit),
    .bist_fail    (bist_fail[9:6])
  );

  l2_qos_arbiter u_qos_arbiter (
    .clk           (clk_group[GROUP_QOS]),
    .rst_n         (rst_n),
    .fill_rate     (fill_rate),
    .fill_burst    (fill_burst),
    .wb_rate       (wb_rate),
    .wb_burst      (wb_burst),
    .mshr_reserve  (mshr_reserve),
    .mem_class     (mem_class),
    .tenant_hold   (tenant_hold),
    .mem_req_credit(mem_req_credit),
    .push_valid    (allocate),
    .push_tenant   (tenant_l3),
    .push_entry    (free_entry),
    .push_dirty    (push_dirty),
    .free_valid    (free_valid),
    .free_tenant   (free_tenant),
    .east_busy     (east_busy),
    .evict_room    (evict_room),
    .grant_valid   (grant_valid),
    .grant_entry   (grant_entry),
    .grant_tenant  (grant_tenant),
    .grant_dirty   (grant_dirty),
    .grant_sequence(grant_sequence),
    .grant_class   (grant_class),
    .queue_full    (queue_full),
    .mshrs_in_use  (mshrs_in_use),
    .queued_in_use (queued_in_use)
  );

  l2_egress u_egress (
    .clk             (clk_group[GROUP_EGRESS]),
    .rst_n           (rst_n),
    .command_valid   (command_valid),
    .command_data    (command_data),
    .dp_cmd_valid    (dp_cmd_valid),
    .dp_cmd_data     (dp_cmd_data),
    .dp_cmd_credit   (dp_cmd_credit),
    .credit_take     (credit_take),
    .credit_return   (credit_return),
    .credit_available(credit_available),
    .grant_valid     (grant_valid),
    .grant_entry     (grant_entry),
    .grant_tenant    (grant_tenant),
    .grant_dirty     (grant_dirty),
    .grant_sequence  (grant_sequence),
    .grant_class     (grant_class),
    .east_entry      (east_entry),
    .east_line       (east_line),
    .east_victim_tag (east_victim_tag),
    .east_way        (east_way),
    .east_busy       (east_busy),
    .evict_room      (evict_room),
    .writeback_valid (writeback_valid),
    .writeback_entry (writeback_entry),
    .mem_req_valid   (mem_req_valid),
    .mem_req_data    (mem_req_data),
    .evict_valid     (evict_valid),
    .evict_entry     (evict_entry),
    .evict_set       (evict_set),
    .evict_way       (evict_way),
    .evict_tenant    (evict_tenant),
    .evict_take      (evict_take),
    .mem_fill_valid  (mem_fill_valid),
    .mem_fill_data   (mem_fill_data),
    .mem_fill_credit (mem_fill_credit),
    .fill_entry      (fill_entry),
    .fill_issued     (fill_issued),
    .fill_line       (fill_line),
    .fill_way        (fill_way),
    .fill_tenant     (fill_tenant),
    .fill_accept     (fill_accept),
    .fill_check_error(fill_check_error),
    .sequence_valid  (sequence_valid),
    .sequence_fill   (sequence_fill),
    .sequence_entry  (sequence_entry),
    .sequence_set    (sequence_set),
    .sequence_way    (sequence_way),
    .sequence_tenant (sequence_tenant),
    .sequence_slot   (sequence_slot),
    .sequence_last   (sequence_last),
    .sequence_take   (sequence_take),
    .count_entry     (count_entry),
    .count_value     (count_value)
  );

endmodule
