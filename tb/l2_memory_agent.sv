// Memory side agent

module l2_memory_agent (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        mem_req_valid,
  input  logic [63:0] mem_req_data,
  output logic        mem_req_credit,
  output logic        mem_fill_valid,
  output logic [15:0] mem_fill_data,
  input  logic        mem_fill_credit
);

  import l2_pkg::*;

  typedef struct {
    bit writeback;
    bit done;
    longint unsigned line;
    int entry;
    int tenant;
    int sequence_number;
    longint ready;
  } memory_request_t;

  int initial_credits = 8;
  int start_delay = 3;
  int credit_delay_min = 2;
  int credit_delay_max = 6;
  int latency_min = 20;
  int latency_max = 60;
  bit hold_fills = 0;
  bit fill_before_writeback = 0;
  bit hold_credits = 0;
  bit release_line[longint unsigned];
  bit hold_line[longint unsigned];
  bit enable = 1;
  int bad_check_count = 0;
  int bad_entry = -1;

  int errors = 0;
  int dut_credits = 0;
  int fill_credits = 4;
  int initial_left = 0;
  int start_count = 0;
  int peak_fills = 0;
  longint cycle = 0;
  longint due[$];
  memory_request_t pending[$];

  // Line data, and fill data delivered to the partition with each fill return
  longint unsigned line_value[longint unsigned];
  int delivered_entry[$];
  longint unsigned delivered_line[$];
  longint unsigned delivered_value[$];

  initial begin
    mem_req_credit = 1'b0;
    mem_fill_valid = 1'b0;
    mem_fill_data = '0;
  end

  function automatic void schedule(longint when);
    int i = 0;
    while (i < due.size() && due[i] <= when) begin
      i++;
    end
    due.insert(i, when);
  endfunction

  function automatic int fills_outstanding();
    int count = 0;
    foreach (pending[i]) begin
      if (!pending[i].writeback) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int tenant_fills_outstanding(int tenant);
    int count = 0;
    foreach (pending[i]) begin
      if (!pending[i].writeback && pending[i].tenant == tenant) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit line_outstanding(longint unsigned line);
    foreach (pending[i]) begin
      if (!pending[i].writeback && pending[i].line == line) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic longint unsigned read_line(longint unsigned line);
    return line_value.exists(line) ? line_value[line] : line;
  endfunction

  // Complete the oldest writeback of the entry with the data its EVICT read out
  function automatic void writeback_data(int entry, longint unsigned line, longint unsigned value);
    foreach (pending[i]) begin
      if (pending[i].writeback && pending[i].entry == entry) begin
        if (pending[i].line != line) begin
          errors++;
          $display("ERROR memory cycle %0d: EVICT of entry %0d read out line %h, its writeback request named line %h",
                   cycle, entry, line, pending[i].line);
        end
        line_value[pending[i].line] = value;
        pending.delete(i);
        return;
      end
    end
    errors++;
    $display("ERROR memory cycle %0d: EVICT data of entry %0d without a writeback request", cycle, entry);
  endfunction

  // A fill may return once older requests of its line and its own writeback are done
  function automatic bit fill_eligible(int index);
    memory_request_t request = pending[index];
    if (request.writeback || cycle < request.ready) begin
      return 0;
    end
    if (hold_fills && !release_line.exists(request.line)) begin
      return 0;
    end
    if (hold_line.exists(request.line)) begin
      return 0;
    end
    for (int j = 0; j < index; j++) begin
      if (pending[j].line == request.line) begin
        return 0;
      end
      if (pending[j].writeback && pending[j].entry == request.entry
          && pending[j].sequence_number == request.sequence_number && !fill_before_writeback) begin
        return 0;
      end
    end
    return 1;
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mem_req_credit <= 1'b0;
      mem_fill_valid <= 1'b0;
      mem_fill_data <= '0;
      due.delete();
      pending.delete();
      delivered_entry.delete();
      delivered_line.delete();
      delivered_value.delete();
      dut_credits = 0;
      fill_credits = FILL_QUEUE_ENTRIES;
      initial_left = initial_credits;
      start_count = start_delay;
    end else begin
      cycle++;
      mem_req_credit <= 1'b0;
      mem_fill_valid <= 1'b0;
      if (enable) begin

        // Take fill credits back
        if (mem_fill_credit) begin
          fill_credits++;
          if (fill_credits > FILL_QUEUE_ENTRIES) begin
            errors++;
            $display("ERROR memory cycle %0d: fill credit returned beyond %0d", cycle, FILL_QUEUE_ENTRIES);
          end
        end

        // Take miss requests against request credits
        if (mem_req_valid) begin
          memory_request_t request;
          request.writeback = mem_req_data[MREQ_KIND_BIT];
          request.done = 0;
          request.line = longint'(mem_req_data[MREQ_ENTRY_LSB-1:MREQ_LINE_LSB]);
          request.entry = int'(mem_req_data[MREQ_TENANT_LSB-1:MREQ_ENTRY_LSB]);
          request.tenant = int'(mem_req_data[MREQ_WAY_LSB-1:MREQ_TENANT_LSB]);
          request.sequence_number = int'(mem_req_data[63:MREQ_SEQ_LSB]);
          request.ready = cycle + $urandom_range(latency_max, latency_min);
          pending.push_back(request);
          if (dut_credits <= 0) begin
            errors++;
            $display("ERROR memory cycle %0d: miss request sent without a request credit", cycle);
          end else begin
            dut_credits--;
          end
          schedule(cycle + $urandom_range(credit_delay_max, credit_delay_min));
          if (fills_outstanding() > MSHR_ENTRIES) begin
            errors++;
            $display("ERROR memory cycle %0d: %0d fill requests outstanding, more than %0d MSHRs", cycle,
                     fills_outstanding(), MSHR_ENTRIES);
          end
          if (fills_outstanding() > peak_fills) begin
            peak_fills = fills_outstanding();
          end
        end

        // Return one request credit per cycle
        if (!hold_credits) begin
          if (start_count > 0) begin
            start_count--;
          end else if (initial_left > 0) begin
            initial_left--;
            dut_credits++;
            mem_req_credit <= 1'b1;
          end else if (due.size() > 0 && due[0] <= cycle) begin
            void'(due.pop_front());
            dut_credits++;
            mem_req_credit <= 1'b1;
          end
        end

        // Send one fill return per cycle
        if (fill_credits > 0) begin
          if (bad_entry >= 0) begin
            mem_fill_valid <= 1'b1;
            mem_fill_data <= {10'($urandom), 6'(bad_entry)};
            fill_credits--;
            bad_entry = -1;
          end else begin
            foreach (pending[i]) begin
              if (fill_eligible(i)) begin
                logic [9:0] check;
                check = pending[i].line[9:0];
                if (bad_check_count > 0) begin
                  check = check ^ 10'h2A5;
                  bad_check_count--;
                end
                mem_fill_valid <= 1'b1;
                mem_fill_data <= {check, 6'(pending[i].entry)};
                fill_credits--;
                delivered_entry.push_back(pending[i].entry);
                delivered_line.push_back(pending[i].line);
                delivered_value.push_back(read_line(pending[i].line));
                pending.delete(i);
                break;
              end
            end
          end
        end
      end
    end
  end

endmodule
