// Replay queue for parked operations

module l2_replay
  import l2_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // L1
  output logic        wake_valid,
  output logic [2:0]  wake_index,
  output logic [63:0] wake_request,
  input  logic        wake_take,
  input  logic        compare_valid,
  input  logic [37:0] compare_line,
  // L3
  input  logic        lookup_valid,
  input  logic        lookup_woken,
  input  logic [2:0]  lookup_index,
  input  logic [63:0] lookup_request,
  output logic        line_waiting,
  output logic [2:0]  behind_index,
  input  logic        park,
  input  logic [2:0]  park_event,
  input  logic [7:0]  park_param,
  // events raised this cycle
  input  logic        free_event,
  input  logic [5:0]  free_event_entry,
  input  logic [7:0]  free_event_set,
  input  logic        writeback_event,
  input  logic [5:0]  writeback_event_entry,
  input  logic        queue_event,
  input  logic [2:0]  queue_event_tenant,
  // occupancy
  output logic [3:0]  free_count,
  output logic [3:0]  in_use
);

  localparam int ENTRIES = REPLAY_ENTRIES;
  localparam int HISTORY = 3;
  localparam logic [2:0] EVENT_BEHIND = 3'd0;
  localparam logic [2:0] EVENT_WRITEBACK = 3'd1;
  localparam logic [2:0] EVENT_FREE = 3'd2;
  localparam logic [2:0] EVENT_QUEUE = 3'd3;
  localparam logic [2:0] EVENT_SET = 3'd4;

  typedef struct packed {
    logic       behind;
    logic [2:0] behind_index;
    logic       free;
    logic [5:0] free_entry;
    logic [7:0] free_set;
    logic       writeback;
    logic [5:0] writeback_entry;
    logic       queued;
    logic [2:0] queue_tenant;
  } events_t;

  // entries
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] woken;
  logic [ENTRIES-1:0] in_flight;
  logic [2:0]         event_kind [ENTRIES];
  logic [7:0]         event_param [ENTRIES];
  logic [63:0]        request [ENTRIES];
  logic [ENTRIES-1:0] older [ENTRIES];

  // line compare
  logic               compare_l2;
  logic [37:0]        line_l2;
  logic [ENTRIES-1:0] line_match;

  // operation parked in the last cycle
  logic               last_park_valid;
  logic [2:0]         last_park_index;
  logic [37:0]        last_park_line;

  // events
  events_t            raised;
  events_t            history [HISTORY];

  // L3 decision
  logic               complete;
  logic               new_park;
  logic [ENTRIES-1:0] candidates;
  logic [ENTRIES-1:0] youngest;
  logic               last_park_match;
  logic [ENTRIES-1:0] free_lowest;
  logic [2:0]         new_index;
  logic               wake_at_park;
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] oldest;

  function automatic logic wakes(input logic [2:0] kind, input logic [7:0] param, input events_t seen);
    case (kind)
      EVENT_BEHIND:    return seen.behind && param[2:0] == seen.behind_index;
      EVENT_WRITEBACK: return seen.writeback && param[5:0] == seen.writeback_entry;
      EVENT_FREE:      return seen.free && param[5:0] == seen.free_entry;
      EVENT_QUEUE:     return seen.queued && param[2:0] == seen.queue_tenant;
      EVENT_SET:       return seen.free && param == seen.free_set;
      default:         return 1'b0;
    endcase
  endfunction

  function automatic logic [2:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (onehot[i]) begin
        index = index | 3'(i);
      end
    end
    return index;
  endfunction

  // compare the line with every entry at L2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_l2 <= 1'b0;
    end else begin
      compare_l2 <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      line_l2 <= compare_line;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      line_match[i] <= compare_l2 && valid[i] && request[i][LINE_BITS-1:0] == line_l2;
    end
  end

  // find the youngest older operation on the line at L3
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      candidates[i] = line_match[i] && valid[i];
      if (lookup_woken) begin
        candidates[i] = candidates[i] && older[i][lookup_index];
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      youngest[i] = candidates[i] && !(|(candidates & older[i]));
    end
    last_park_match = last_park_valid && last_park_line == lookup_request[LINE_BITS-1:0];
    if (lookup_woken) begin
      last_park_match = last_park_match && older[last_park_index][lookup_index];
    end
    line_waiting = lookup_valid && (last_park_match || |candidates);
    behind_index = last_park_match ? last_park_index : encode(youngest);
  end

  // pick a free entry for a new operation
  always_comb begin
    free_lowest = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_lowest = '0;
        free_lowest[i] = 1'b1;
      end
    end
    new_index = encode(free_lowest);
    complete = lookup_valid && !park;
    new_park = lookup_valid && park && !lookup_woken;
  end

  // gather the events of this cycle
  always_comb begin
    raised.behind = complete && lookup_woken;
    raised.behind_index = lookup_index;
    raised.free = free_event;
    raised.free_entry = free_event_entry;
    raised.free_set = free_event_set;
    raised.writeback = writeback_event;
    raised.writeback_entry = writeback_event_entry;
    raised.queued = queue_event;
    raised.queue_tenant = queue_event_tenant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int h = 0; h < HISTORY; h++) begin
        history[h] <= '0;
      end
    end else begin
      history[0] <= raised;
      for (int h = 1; h < HISTORY; h++) begin
        history[h] <= history[h - 1];
      end
    end
  end

  // wake a parking operation at once on an event of the last three cycles
  // An event raised while the operation was between L2 and the queue would otherwise be lost.
  always_comb begin
    wake_at_park = 1'b0;
    for (int h = 0; h < HISTORY; h++) begin
      wake_at_park = wake_at_park || wakes(park_event, park_param, history[h]);
    end
  end

  // update the entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      woken <= '0;
      in_flight <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (valid[i] && !in_flight[i] && !woken[i]
            && wakes(event_kind[i], event_param[i], history[0])) begin
          woken[i] <= 1'b1;
        end
        if (wake_take && wake_index == 3'(i)) begin
          woken[i] <= 1'b0;
          in_flight[i] <= 1'b1;
        end
        if (lookup_valid && lookup_woken && lookup_index == 3'(i)) begin
          in_flight[i] <= 1'b0;
          woken[i] <= park && wake_at_park;
          if (complete) begin
            valid[i] <= 1'b0;
          end
        end
        if (new_park && new_index == 3'(i)) begin
          valid[i] <= 1'b1;
          in_flight[i] <= 1'b0;
          woken[i] <= wake_at_park;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (park && ((lookup_woken && lookup_index == 3'(i)) || (!lookup_woken && new_index == 3'(i)))) begin
        event_kind[i] <= park_event;
        event_param[i] <= park_param;
      end
      if (new_park && new_index == 3'(i)) begin
        request[i] <= lookup_request;
      end
    end
  end

  // order a new entry behind every entry already held
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (new_park && new_index == 3'(i)) begin
        older[i] <= '0;
        for (int j = 0; j < ENTRIES; j++) begin
          older[j][i] <= valid[j] && j != i;
        end
      end
    end
  end

  // remember the operation parked in this cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_park_valid <= 1'b0;
    end else begin
      last_park_valid <= park;
    end
  end

  always_ff @(posedge clk) begin
    if (park) begin
      last_park_index <= lookup_woken ? lookup_index : new_index;
      last_park_line <= lookup_request[LINE_BITS-1:0];
    end
  end

  // return the oldest woken entry
  always_comb begin
    ready = valid & woken & ~in_flight;
    for (int i = 0; i < ENTRIES; i++) begin
      logic [ENTRIES-1:0] ahead;
      for (int j = 0; j < ENTRIES; j++) begin
        ahead[j] = older[j][i];
      end
      oldest[i] = ready[i] && !(|(ready & ahead));
    end
    wake_valid = |ready;
    wake_index = encode(oldest);
    wake_request = request[wake_index];
  end

  // count free entries
  always_comb begin
    in_use = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      in_use = in_use + {3'b000, valid[i]};
    end
  end

  assign free_count = 4'(ENTRIES) - in_use;

  // check the queue
  replay_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    !new_park || !(&valid));

  replay_take_when_woken: assert property (@(posedge clk) disable iff (!rst_n)
    !wake_take || wake_valid);

endmodule
