// Data partition agent

module l2_partition_agent (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        dp_cmd_valid,
  input  logic [47:0] dp_cmd_data,
  output logic        dp_cmd_credit
);

  import l2_pkg::*;

  typedef struct {
    logic [47:0] data;
    bit line_known;
    longint unsigned fill_line;
  } queued_command_t;

  int initial_credits = 16;
  int start_delay = 2;
  int delay_min = 1;
  int delay_max = 4;
  bit hold = 0;
  int single_returns = 0;
  bit execute_hold = 0;
  bit enable = 1;

  int errors = 0;
  int dut_credits = 0;
  int commands = 0;
  int executed = 0;
  int initial_left = 0;
  int start_count = 0;
  longint cycle = 0;
  longint due[$];

  // Data held for the slice: lines by set and way, and fill data in arrival order
  longint unsigned store_line[int];
  longint unsigned store_value[int];
  int fill_entry_queue[$];
  longint unsigned fill_line_queue[$];
  longint unsigned fill_value_queue[$];
  queued_command_t waiting[$];
  longint unsigned last_write[longint unsigned];
  longint unsigned write_count = 0;

  // Lines named by the bench: each request ID, and each entry at its fill request
  longint unsigned id_line[int];
  longint unsigned entry_line[int];

  // Writeback data read out by EVICT commands, for the memory side
  int evicted_entry[$];
  longint unsigned evicted_line[$];
  longint unsigned evicted_value[$];

  initial begin
    dp_cmd_credit = 1'b0;
  end

  function automatic void error(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR partition cycle %0d: %s", cycle, message);
    end
  endfunction

  // Keep the return list sorted by due cycle
  function automatic void schedule(longint when);
    int i = 0;
    while (i < due.size() && due[i] <= when) begin
      i++;
    end
    due.insert(i, when);
  endfunction

  // Take the data of a fill that the memory side delivers for an entry
  function automatic void deliver_fill(int entry, longint unsigned line, longint unsigned value);
    fill_entry_queue.push_back(entry);
    fill_line_queue.push_back(line);
    fill_value_queue.push_back(value);
  endfunction

  function automatic void requested(int id, longint unsigned line);
    id_line[id] = line;
  endfunction

  function automatic void granted(int entry, longint unsigned line);
    entry_line[entry] = line;
  endfunction

  function automatic int slot_key(int set, int way);
    return set * WAYS + way;
  endfunction

  // Read or write the sectors of a line that the way must hold
  function automatic void access(bit write, int set, int way, int id);
    longint unsigned line;
    int key = slot_key(set, way);
    if (!id_line.exists(id)) begin
      error($sformatf("%s for ID %0d that the crossbar never sent", write ? "WRITE" : "READ", id));
      return;
    end
    line = id_line[id];
    if (!store_line.exists(key) || store_line[key] != line) begin
      error($sformatf("%s of line %h (ID %0d) in set %0d way %0d, which holds %s", write ? "WRITE" : "READ", line,
                      id, set, way, store_line.exists(key) ? $sformatf("line %h", store_line[key]) : "no line"));
      return;
    end
    if (write) begin
      write_count++;
      store_value[key] = (64'h1 << 60) | write_count;
      last_write[line] = store_value[key];
    end else if (last_write.exists(line) && store_value[key] != last_write[line]) begin
      error($sformatf("READ of line %h (ID %0d) returns data %h, the last write gave %h", line, id,
                      store_value[key], last_write[line]));
    end
  endfunction

  function automatic int fill_data_count(int entry);
    int count = 0;
    foreach (fill_entry_queue[i]) begin
      if (fill_entry_queue[i] == entry) begin
        count++;
      end
    end
    return count;
  endfunction

  // Write the oldest fill data of the entry into the way
  function automatic void fill(int set, int way, int entry, bit line_known, longint unsigned fill_line);
    longint unsigned line;
    longint unsigned value;
    int oldest = -1;
    foreach (fill_entry_queue[i]) begin
      if (oldest < 0 && fill_entry_queue[i] == entry) begin
        oldest = i;
      end
    end
    if (oldest < 0) begin
      error($sformatf("FILL of entry %0d into set %0d way %0d without fill data", entry, set, way));
      return;
    end
    line = fill_line_queue[oldest];
    value = fill_value_queue[oldest];
    fill_entry_queue.delete(oldest);
    fill_line_queue.delete(oldest);
    fill_value_queue.delete(oldest);
    if (line_known && line != fill_line) begin
      error($sformatf("FILL of entry %0d takes the data of line %h, the entry was granted for line %h", entry, line,
                      fill_line));
    end
    if (last_write.exists(line) && value != last_write[line]) begin
      error($sformatf("FILL of line %h brings data %h, the last write gave %h", line, value, last_write[line]));
    end
    last_write[line] = value;
    store_line[slot_key(set, way)] = line;
    store_value[slot_key(set, way)] = value;
  endfunction

  // Read the line in the way out as the entry's writeback data
  function automatic void evict(int set, int way, int entry);
    int key = slot_key(set, way);
    if (!store_line.exists(key)) begin
      error($sformatf("EVICT of entry %0d from set %0d way %0d, which holds no line", entry, set, way));
      return;
    end
    evicted_entry.push_back(entry);
    evicted_line.push_back(store_line[key]);
    evicted_value.push_back(store_value[key]);
  endfunction

  function automatic void execute(queued_command_t command);
    logic [47:0] data = command.data;
    int kind = int'(data[CMD_SET_LSB-1:CMD_KIND_LSB]);
    int set = int'(data[CMD_WAY_LSB-1:CMD_SET_LSB]);
    int way = int'(data[CMD_MASK_LSB-1:CMD_WAY_LSB]);
    int id = int'(data[CMD_ENTRY_LSB-1:CMD_ID_LSB]);
    int entry = int'(data[CMD_SLOT_LSB-1:CMD_ENTRY_LSB]);
    executed++;
    case (kind)
      CMD_READ: access(1'b0, set, way, id);
      CMD_WRITE: access(1'b1, set, way, id);
      CMD_FILL: begin
        if (entry < TABLE_ENTRIES) begin
          fill(set, way, entry, command.line_known, command.fill_line);
        end
      end
      default: evict(set, way, entry);
    endcase
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dp_cmd_credit <= 1'b0;
      due.delete();
      waiting.delete();
      store_line.delete();
      store_value.delete();
      last_write.delete();
      entry_line.delete();
      fill_entry_queue.delete();
      fill_line_queue.delete();
      fill_value_queue.delete();
      evicted_entry.delete();
      evicted_line.delete();
      evicted_value.delete();
      dut_credits = 0;
      initial_left = initial_credits;
      start_count = start_delay;
    end else begin
      cycle++;
      dp_cmd_credit <= 1'b0;

      // Count commands against credits and queue them in order
      if (enable && dp_cmd_valid) begin
        queued_command_t command;
        int entry;
        entry = int'(dp_cmd_data[CMD_SLOT_LSB-1:CMD_ENTRY_LSB]);
        commands++;
        if (dut_credits <= 0) begin
          error("command sent without a command credit");
        end else begin
          dut_credits--;
        end
        command.data = dp_cmd_data;
        command.line_known = entry_line.exists(entry);
        command.fill_line = command.line_known ? entry_line[entry] : 0;
        waiting.push_back(command);
      end

      // Execute queued commands, each freeing its credit after a delay
      while (enable && !execute_hold && waiting.size() > 0) begin
        execute(waiting.pop_front());
        schedule(cycle + $urandom_range(delay_max, delay_min));
      end

      // Return one credit per cycle, or the single returns asked for while held
      if (enable && (!hold || single_returns > 0)) begin
        if (start_count > 0) begin
          start_count--;
        end else if (initial_left > 0) begin
          initial_left--;
          dut_credits++;
          dp_cmd_credit <= 1'b1;
          if (hold) begin
            single_returns--;
          end
        end else if (due.size() > 0 && due[0] <= cycle) begin
          void'(due.pop_front());
          dut_credits++;
          dp_cmd_credit <= 1'b1;
          if (hold) begin
            single_returns--;
          end
        end
      end
      if (dut_credits > l2_pkg::CREDIT_MAX) begin
        error($sformatf("slice holds %0d credits", dut_credits));
      end
    end
  end

endmodule
