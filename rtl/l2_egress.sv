// North and east ports, fill and evict queues

module l2_egress
  import l2_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // north
  input  logic        command_valid,
  input  logic [47:0] command_data,
  output logic        dp_cmd_valid,
  output logic [47:0] dp_cmd_data,
  input  logic        dp_cmd_credit,
  input  logic        credit_take,
  input  logic        credit_return,
  output logic        credit_available,
  // east requests
  input  logic        grant_valid,
  input  logic [5:0]  grant_entry,
  input  logic [2:0]  grant_tenant,
  input  logic        grant_dirty,
  input  logic [7:0]  grant_sequence,
  input  logic [3:0]  grant_class,
  output logic [5:0]  east_entry,
  input  logic [37:0] east_line,
  input  logic [29:0] east_victim_tag,
  input  logic [3:0]  east_way,
  output logic        east_busy,
  output logic        evict_room,
  output logic        writeback_valid,
  output logic [5:0]  writeback_entry,
  output logic        mem_req_valid,
  output logic [63:0] mem_req_data,
  // evict queue head
  output logic        evict_valid,
  output logic [5:0]  evict_entry,
  output logic [7:0]  evict_set,
  output logic [3:0]  evict_way,
  output logic [2:0]  evict_tenant,
  input  logic        evict_take,
  // fill returns
  input  logic        mem_fill_valid,
  input  logic [15:0] mem_fill_data,
  output logic        mem_fill_credit,
  output logic [5:0]  fill_entry,
  input  logic        fill_issued,
  input  logic [9:0]  fill_line,
  input  logic [3:0]  fill_way,
  input  logic [2:0]  fill_tenant,
  output logic        fill_accept,
  output logic        fill_check_error,
  // fill sequencer
  output logic        sequence_valid,
  output logic        sequence_fill,
  output logic [5:0]  sequence_entry,
  output logic [7:0]  sequence_set,
  output logic [3:0]  sequence_way,
  output logic [2:0]  sequence_tenant,
  output logic [1:0]  sequence_slot,
  output logic        sequence_last,
  input  logic        sequence_take,
  output logic [5:0]  count_entry,
  input  logic [2:0]  count_value
);

  localparam int QUEUE_BITS = 21;

  // north credits
  logic        credit_in;
  logic [4:0]  credits;
  logic [5:0]  credits_next;

  // east port
  logic        second_valid;
  logic [63:0] second_data;
  logic [63:0] fill_request;
  logic [63:0] writeback_request;

  // evict queue of entry, set, way and tenant
  logic [QUEUE_BITS-1:0] evict_queue [EVICT_QUEUE_ENTRIES];
  logic [1:0]  evict_write;
  logic [1:0]  evict_read;
  logic [2:0]  evict_count;
  logic        evict_push;
  logic        evict_holds_head;

  // fill returns
  logic        fill_in_valid;
  logic [15:0] fill_in_data;
  logic        fill_drop;
  logic [QUEUE_BITS-1:0] fill_queue [FILL_QUEUE_ENTRIES];
  logic [1:0]  fill_write;
  logic [1:0]  fill_read;
  logic [2:0]  fill_count;
  logic        fill_pop;
  logic [2:0]  fill_credits_owed;
  logic        fill_credit_send;

  // sequencer
  logic        sequence_started;
  logic [QUEUE_BITS-1:0] fill_head;

  // register the north command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dp_cmd_valid <= 1'b0;
    end else begin
      dp_cmd_valid <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      dp_cmd_data <= command_data;
    end
  end

  // count data-partition credits
  assign credits_next = {1'b0, credits} + {5'b0, credit_in} + {5'b0, credit_return} - {5'b0, credit_take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= '0;
    end else begin
      credit_in <= dp_cmd_credit;
      credits <= credits_next[4:0];
    end
  end

  assign credit_available = credits != 5'd0;

  // build both requests of a grant
  assign east_entry = grant_entry;

  always_comb begin
    fill_request = '0;
    fill_request[MREQ_KIND_BIT] = 1'b0;
    fill_request[MREQ_LINE_LSB +: LINE_BITS] = east_line;
    fill_request[MREQ_ENTRY_LSB +: ENTRY_BITS] = grant_entry;
    fill_request[MREQ_TENANT_LSB +: 3] = grant_tenant;
    fill_request[MREQ_WAY_LSB +: 4] = east_way;
    fill_request[MREQ_CLASS_LSB +: 4] = grant_class;
    fill_request[MREQ_SEQ_LSB +: 8] = grant_sequence;
    writeback_request = fill_request;
    writeback_request[MREQ_KIND_BIT] = 1'b1;
    writeback_request[MREQ_LINE_LSB +: LINE_BITS] = {east_victim_tag, east_line[SET_BITS-1:0]};
  end

  // send the writeback first and the fill request in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_req_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      mem_req_valid <= grant_valid || second_valid;
      second_valid <= grant_valid && grant_dirty;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      mem_req_data <= grant_dirty ? writeback_request : fill_request;
      second_data <= fill_request;
    end else if (second_valid) begin
      mem_req_data <= second_data;
    end
  end

  assign east_busy = second_valid;
  assign writeback_valid = grant_valid && grant_dirty;
  assign writeback_entry = grant_entry;

  // queue an evict command for each dirty grant
  assign evict_push = grant_valid && grant_dirty;

  always_ff @(posedge clk) begin
    if (evict_push) begin
      evict_queue[evict_write] <= {grant_tenant, east_way, east_line[SET_BITS-1:0], grant_entry};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_write <= '0;
      evict_read <= '0;
      evict_count <= '0;
    end else begin
      if (evict_push) begin
        evict_write <= evict_write + 2'd1;
      end
      if (evict_take) begin
        evict_read <= evict_read + 2'd1;
      end
      evict_count <= evict_count + {2'b00, evict_push} - {2'b00, evict_take};
    end
  end

  assign evict_valid = evict_count != 3'd0;
  assign {evict_tenant, evict_way, evict_set, evict_entry} = evict_queue[evict_read];
  assign evict_room = evict_count != 3'(EVICT_QUEUE_ENTRIES);

  // register the fill return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_in_valid <= 1'b0;
    end else begin
      fill_in_valid <= mem_fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_fill_valid) begin
      fill_in_data <= mem_fill_data;
    end
  end

  // accept a return for an issued entry, drop any other
  assign fill_entry = fill_in_data[FILL_ENTRY_LSB +: ENTRY_BITS];
  assign fill_accept = fill_in_valid && fill_issued;
  assign fill_drop = fill_in_valid && !fill_issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_check_error <= 1'b0;
    end else begin
      fill_check_error <= fill_drop
                       || (fill_accept && fill_in_data[FILL_CHECK_LSB +: FILL_CHECK_BITS] != fill_line);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_accept) begin
      fill_queue[fill_write] <= {fill_tenant, fill_way, fill_line[SET_BITS-1:0], fill_entry};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_write <= '0;
      fill_read <= '0;
      fill_count <= '0;
    end else begin
      if (fill_accept) begin
        fill_write <= fill_write + 2'd1;
      end
      if (fill_pop) begin
        fill_read <= fill_read + 2'd1;
      end
      fill_count <= fill_count + {2'b00, fill_accept} - {2'b00, fill_pop};
    end
  end

  // issue the fill command, then one command per target
  assign fill_head = fill_queue[fill_read];
  assign {sequence_tenant, sequence_way, sequence_set, sequence_entry} = fill_head;
  assign count_entry = sequence_entry;

  // hold the fill command while its evict command is still queued, so that the data
  // partition reads the old line out before the fill overwrites it
  always_comb begin
    evict_holds_head = 1'b0;
    for (int q = 0; q < EVICT_QUEUE_ENTRIES; q++) begin
      if (3'(q) < evict_count
          && evict_queue[2'(evict_read + 2'(q))][ENTRY_BITS-1:0] == sequence_entry) begin
        evict_holds_head = 1'b1;
      end
    end
  end

  assign sequence_fill = !sequence_started;
  assign sequence_last = sequence_started && {1'b0, sequence_slot} + 3'd1 == count_value;
  assign sequence_valid = fill_count != 3'd0 && (sequence_started || !evict_holds_head);
  assign fill_pop = sequence_take && sequence_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_started <= 1'b0;
      sequence_slot <= '0;
    end else if (sequence_take) begin
      if (!sequence_started) begin
        sequence_started <= 1'b1;
        sequence_slot <= '0;
      end else if (sequence_last) begin
        sequence_started <= 1'b0;
        sequence_slot <= '0;
      end else begin
        sequence_slot <= sequence_slot + 2'd1;
      end
    end
  end

  // return one fill credit per cycle for pops and drops
  assign fill_credit_send = fill_credits_owed != 3'd0 || fill_pop || fill_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_credits_owed <= '0;
      mem_fill_credit <= 1'b0;
    end else begin
      fill_credits_owed <= fill_credits_owed + {2'b00, fill_pop} + {2'b00, fill_drop}
                         - {2'b00, fill_credit_send};
      mem_fill_credit <= fill_credit_send;
    end
  end

  // check queues and credits
  north_credits_never_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    credits_next <= 6'(CREDIT_MAX));

  north_credit_taken_when_held: assert property (@(posedge clk) disable iff (!rst_n)
    !credit_take || credits != 5'd0);

  fill_queue_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    !fill_accept || fill_count != 3'(FILL_QUEUE_ENTRIES) || fill_pop);

  evict_queue_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    !evict_push || evict_count != 3'(EVICT_QUEUE_ENTRIES) || evict_take);

  grant_waits_for_second_request: assert property (@(posedge clk) disable iff (!rst_n)
    !(grant_valid && second_valid));

endmodule
