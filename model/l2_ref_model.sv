// Ainslie-L2 reference model

package l2_ref_model_pkg;

  import l2_pkg::*;

  typedef enum int {
    WAY_INVALID,
    WAY_PENDING,
    WAY_RESIDENT,
    WAY_STALE
  } way_state_t;

  typedef struct {
    longint unsigned line;
    int set;
    int tenant;
    bit write;
    int mask;
    int id;
    longint accept_cycle;
    bit predicted;
    bit expect_hit;
    int expect_way;
  } request_t;

  typedef struct {
    bit merged;
    int way;
    int entry;
    int slot;
    longint cycle;
    longint accept_cycle;
    int tenant;
    bit write;
    longint unsigned line;
  } result_t;

  typedef struct {
    bit active;
    bit fill_request_seen;
    bit fill_returned;
    bit fill_command_seen;
    bit evict_seen;
    bit dirty_victim;
    longint unsigned line;
    longint unsigned victim_line;
    int set;
    int way;
    int tenant;
    int sequence_number;
    int next_slot;
    longint grant_cycle;
  } entry_t;

  typedef struct {
    int way;
    bit dirty;
  } victim_t;

  typedef int id_queue_t[$];

  // Field extraction
  function automatic longint unsigned request_line(logic [63:0] data);
    return longint'(data[37:0]);
  endfunction

  function automatic int line_set(longint unsigned line);
    return int'(line[7:0]);
  endfunction

  class l2_ref_model;

    int errors;
    int max_messages = 40;
    longint cycle;
    realtime now;
    bit predict_enable = 1;

    // Outstanding requests and results
    request_t requests[int];
    id_queue_t line_order[longint unsigned];
    result_t results[int];
    victim_t predicted_victim[longint unsigned];

    // Tag, victim and entry state as seen at the ports
    entry_t entries[TABLE_ENTRIES];
    way_state_t way_state[SETS][WAYS];
    longint unsigned way_line[SETS][WAYS];
    bit way_dirty[SETS][WAYS];
    int way_entry[SETS][WAYS];
    bit tag_valid[SETS][WAYS];
    int way_owner[SETS][WAYS];
    bit [14:0] plru[SETS];
    bit plru_known[SETS];

    // Writeback request waiting for its fill request
    bit writeback_open;
    int writeback_entry;
    int writeback_sequence;
    int writeback_tenant;
    int writeback_way;
    longint unsigned writeback_line;

    int last_sequence;
    bit sequence_known;

    // Registers
    bit [15:0] fill_bucket[TENANTS];
    bit [15:0] wb_bucket[TENANTS];
    int way_quota[TENANTS];
    longint quota_settled[TENANTS];
    int mshr_reserve[TENANTS];
    int mem_class[TENANTS];
    int unsigned hits[TENANTS];
    int unsigned misses[TENANTS];
    int unsigned merges[TENANTS];
    int unsigned fill_check_errors;

    // Tenant grant hold: the register, and whether the ports are judged against each bit yet
    bit [TENANTS-1:0] tenant_hold;
    bit hold_judged[TENANTS];
    realtime hold_okay_time[TENANTS];
    realtime hold_grace_end[TENANTS];
    int hold_grace[TENANTS];
    bit hold_grace_writeback[TENANTS];
    realtime hold_pending_requests[TENANTS][$];
    int hold_grace_used;
    int held_requests_refused;

    // Statistics
    int count_accepted;
    int count_hits;
    int count_merged;
    int count_fills;
    int count_evicts;
    int count_writebacks;
    int count_fill_requests;
    int count_dropped_returns;
    int count_quota_checks;
    int line_fill_requests[longint unsigned];
    int grants[TENANTS];
    longint grant_cycles[TENANTS][$];
    longint unsigned grant_lines[TENANTS][$];
    realtime grant_times[TENANTS][$];

    function new();
      core_reset();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= max_messages) begin
        $display("ERROR model cycle %0d: %s", cycle, message);
      end
    endfunction

    // Core reset clears everything of the core domain
    function void core_reset();
      requests.delete();
      line_order.delete();
      predicted_victim.delete();
      foreach (entries[e]) begin
        entries[e] = '{default: 0};
      end
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          way_state[s][w] = WAY_INVALID;
          way_line[s][w] = 0;
          way_dirty[s][w] = 0;
          way_entry[s][w] = -1;
          tag_valid[s][w] = 0;
          way_owner[s][w] = 0;
        end
        plru[s] = 0;
        plru_known[s] = 1;
      end
      writeback_open = 0;
      sequence_known = 0;
      line_fill_requests.delete();
      for (int t = 0; t < TENANTS; t++) begin
        grants[t] = 0;
        grant_cycles[t].delete();
        grant_lines[t].delete();
        grant_times[t].delete();
        fill_bucket[t] = 16'h10FF;
        wb_bucket[t] = 16'h10FF;
        way_quota[t] = 16;
        quota_settled[t] = cycle;
        mshr_reserve[t] = 0;
        mem_class[t] = 0;
      end
      clear_counters();
      clear_hold();
    endfunction

    // Either reset clears TENANT_HOLD
    function void fabric_reset();
      clear_hold();
    endfunction

    function void clear_hold();
      tenant_hold = '0;
      for (int t = 0; t < TENANTS; t++) begin
        hold_judged[t] = 0;
        hold_grace[t] = 0;
        hold_grace_writeback[t] = 0;
        hold_pending_requests[t].delete();
      end
    endfunction

    // A TENANT_HOLD write completed with OKAY at okay_time
    // The hold of a newly set bit applies from the write's acknowledge edge, which comes before the OKAY. The
    // grant registered at that edge may still leave, so one grant is allowed within grace_ns after the OKAY.
    function void hold_applied(realtime okay_time, realtime grace_ns);
      for (int t = 0; t < TENANTS; t++) begin
        if (tenant_hold[t] && !hold_judged[t]) begin
          hold_judged[t] = 1;
          hold_okay_time[t] = okay_time;
          hold_grace_end[t] = okay_time + grace_ns;
          hold_grace[t] = 1;
          hold_grace_writeback[t] = 0;

          // judge the requests that left between the OKAY and this call
          foreach (hold_pending_requests[t][i]) begin
            if (hold_pending_requests[t][i] > okay_time) begin
              hold_grace[t]--;
              hold_grace_used++;
              if (hold_grace[t] < 0) begin
                fail($sformatf("second grant of held tenant %0d after the OKAY of its TENANT_HOLD write", t));
              end
            end
          end
        end
        hold_pending_requests[t].delete();
      end
    endfunction

    // Judge a miss request of a tenant against its hold bit
    function void hold_request(int tenant, bit writeback);
      if (!tenant_hold[tenant]) begin
        return;
      end
      if (!hold_judged[tenant]) begin
        if (!writeback) begin
          hold_pending_requests[tenant].push_back(now);
        end
        return;
      end
      if (hold_grace[tenant] > 0 && now <= hold_grace_end[tenant]) begin
        if (writeback) begin
          hold_grace_writeback[tenant] = 1;
        end else begin
          hold_grace[tenant]--;
          hold_grace_writeback[tenant] = 0;
          hold_grace_used++;
        end
        return;
      end
      held_requests_refused++;
      fail($sformatf("%s request of tenant %0d while its TENANT_HOLD bit is set (OKAY at %0t)",
                     writeback ? "writeback" : "fill", tenant, hold_okay_time[tenant]));
    endfunction

    function void clear_counters();
      for (int t = 0; t < TENANTS; t++) begin
        hits[t] = 0;
        misses[t] = 0;
        merges[t] = 0;
      end
      fill_check_errors = 0;
    endfunction

    // Quiet when nothing is outstanding, so the next outcome is exact
    function bit quiet();
      if (requests.num() != 0) begin
        return 0;
      end
      if (writeback_open) begin
        return 0;
      end
      foreach (entries[e]) begin
        if (entries[e].active && !entries[e].fill_command_seen) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function int resident_way(int set, longint unsigned line);
      for (int w = 0; w < WAYS; w++) begin
        if (way_state[set][w] == WAY_RESIDENT && way_line[set][w] == line) begin
          return w;
        end
      end
      return -1;
    endfunction

    function bit line_resident(longint unsigned line);
      return resident_way(line_set(line), line) >= 0;
    endfunction

    // Pseudo-LRU access: each node on the path points away from the way
    function void plru_access(int set, int way);
      int node = 0;
      int low = 0;
      int size = WAYS;
      while (size > 1) begin
        int half = size / 2;
        if (way < low + half) begin
          plru[set][node] = 1'b1;
          node = 2 * node + 1;
        end else begin
          plru[set][node] = 1'b0;
          node = 2 * node + 2;
          low = low + half;
        end
        size = half;
      end
    endfunction

    // Victim choice: -1 unknown, -2 no legal victim
    function int choose_victim(int set, int tenant);
      bit legal[WAYS];
      bit any_legal = 0;
      int owned = 0;
      int node = 0;
      int low = 0;
      int size = WAYS;
      for (int w = 0; w < WAYS; w++) begin
        if (tag_valid[set][w] && way_owner[set][w] == tenant) begin
          owned++;
        end
      end
      for (int w = 0; w < WAYS; w++) begin
        legal[w] = way_state[set][w] != WAY_PENDING;
        if (owned >= way_quota[tenant]) begin
          legal[w] = legal[w] && tag_valid[set][w] && way_owner[set][w] == tenant;
        end
        any_legal = any_legal || legal[w];
      end
      if (!any_legal) begin
        return -2;
      end
      for (int w = 0; w < WAYS; w++) begin
        if (legal[w] && !tag_valid[set][w]) begin
          return w;
        end
      end
      if (!plru_known[set]) begin
        return -1;
      end
      while (size > 1) begin
        int half = size / 2;
        bit lower_legal = 0;
        bit upper_legal = 0;
        bit go_upper;
        for (int w = low; w < low + half; w++) begin
          lower_legal = lower_legal || legal[w];
        end
        for (int w = low + half; w < low + size; w++) begin
          upper_legal = upper_legal || legal[w];
        end
        go_upper = plru[set][node] ? upper_legal : !lower_legal;
        if (go_upper) begin
          node = 2 * node + 2;
          low = low + half;
        end else begin
          node = 2 * node + 1;
        end
        size = half;
      end
      return low;
    endfunction

    // Accepted crossbar request
    function void accept(logic [63:0] data);
      request_t r;
      r.line = request_line(data);
      r.set = int'(data[REQ_TAG_LSB-1:REQ_SET_LSB]);
      r.tenant = int'(data[REQ_WRITE_BIT-1:REQ_TENANT_LSB]);
      r.write = data[REQ_WRITE_BIT];
      r.mask = int'(data[REQ_ID_LSB-1:REQ_MASK_LSB]);
      r.id = int'(data[63:REQ_ID_LSB]);
      r.accept_cycle = cycle;
      r.predicted = 0;
      r.expect_hit = 0;
      r.expect_way = -1;
      count_accepted++;
      if (requests.exists(r.id)) begin
        fail($sformatf("request ID %0d accepted twice while outstanding", r.id));
        return;
      end
      if (predict_enable && quiet()) begin
        int way = resident_way(r.set, r.line);
        r.predicted = 1;
        if (way >= 0) begin
          r.expect_hit = 1;
          r.expect_way = way;
        end else begin
          victim_t v;
          v.way = choose_victim(r.set, r.tenant);
          v.dirty = 0;
          if (v.way >= 0) begin
            v.dirty = way_state[r.set][v.way] == WAY_RESIDENT && way_dirty[r.set][v.way];
          end
          predicted_victim[r.line] = v;
        end
      end else begin
        plru_known[r.set] = 0;
      end
      requests[r.id] = r;
      line_order[r.line].push_back(r.id);
    endfunction

    // North command
    function void command(logic [47:0] data);
      int kind = int'(data[CMD_SET_LSB-1:CMD_KIND_LSB]);
      int set = int'(data[CMD_WAY_LSB-1:CMD_SET_LSB]);
      int way = int'(data[CMD_MASK_LSB-1:CMD_WAY_LSB]);
      int mask = int'(data[CMD_TENANT_LSB-1:CMD_MASK_LSB]);
      int tenant = int'(data[CMD_ID_LSB-1:CMD_TENANT_LSB]);
      int id = int'(data[CMD_ENTRY_LSB-1:CMD_ID_LSB]);
      int entry = int'(data[CMD_SLOT_LSB-1:CMD_ENTRY_LSB]);
      int slot = int'(data[CMD_MERGED_BIT-1:CMD_SLOT_LSB]);
      bit merged = data[CMD_MERGED_BIT];
      if (kind == CMD_READ || kind == CMD_WRITE) begin
        access_command(kind == CMD_WRITE, set, way, mask, tenant, id, entry, slot, merged);
      end else begin
        if (mask != 15 || id != 0 || slot != 0 || merged) begin
          fail($sformatf("malformed %s command %h", kind == CMD_FILL ? "FILL" : "EVICT", data));
        end
        if (entry >= TABLE_ENTRIES) begin
          fail($sformatf("command names entry %0d beyond the table", entry));
          return;
        end
        if (kind == CMD_FILL) begin
          fill_command(set, way, tenant, entry);
        end else begin
          evict_command(set, way, tenant, entry);
        end
      end
    endfunction

    function void access_command(bit write, int set, int way, int mask, int tenant, int id,
                                 int entry, int slot, bit merged);
      request_t r;
      result_t result;
      if (!requests.exists(id)) begin
        fail($sformatf("command for ID %0d that is not outstanding (lost or answered twice)", id));
        return;
      end
      r = requests[id];
      if (write != r.write || tenant != r.tenant || mask != r.mask || set != r.set) begin
        fail($sformatf("command for ID %0d carries write %0d tenant %0d mask %h set %0d, request had %0d %0d %h %0d",
                       id, write, tenant, mask, set, r.write, r.tenant, r.mask, r.set));
      end
      if (line_order[r.line].size() == 0 || line_order[r.line][0] != id) begin
        fail($sformatf("command for ID %0d leaves ahead of older ID %0d on line %h",
                       id, line_order[r.line][0], r.line));
      end
      foreach (line_order[r.line][i]) begin
        if (line_order[r.line][i] == id) begin
          line_order[r.line].delete(i);
          break;
        end
      end
      if (line_order[r.line].size() == 0) begin
        line_order.delete(r.line);
      end

      // Check a hit against the way the line was filled into
      if (!merged) begin
        if (entry != 0 || slot != 0) begin
          fail($sformatf("hit command for ID %0d carries entry %0d slot %0d", id, entry, slot));
        end
        if (!(way_state[set][way] == WAY_RESIDENT && way_line[set][way] == r.line)) begin
          fail($sformatf("ID %0d hit set %0d way %0d, which does not hold line %h (state %s line %h)",
                         id, set, way, r.line, way_state[set][way].name(), way_line[set][way]));
        end
        if (r.predicted && !r.expect_hit) begin
          fail($sformatf("ID %0d hit line %h, which was not valid after a quiet period", id, r.line));
        end
        if (r.predicted && r.expect_hit && way != r.expect_way) begin
          fail($sformatf("ID %0d hit way %0d, line is in way %0d", id, way, r.expect_way));
        end
        hits[r.tenant]++;
        count_hits++;
        plru_access(set, way);
      end else begin

        // Check a merged target against its entry
        if (entry >= TABLE_ENTRIES) begin
          fail($sformatf("merged command for ID %0d names entry %0d", id, entry));
        end else begin
          if (!(entries[entry].active && entries[entry].fill_command_seen)) begin
            fail($sformatf("merged command for ID %0d before the FILL of entry %0d", id, entry));
          end
          if (entries[entry].line != r.line) begin
            fail($sformatf("merged command for ID %0d (line %h) names entry %0d of line %h",
                           id, r.line, entry, entries[entry].line));
          end
          if (way != entries[entry].way) begin
            fail($sformatf("merged command for ID %0d names way %0d, entry %0d filled way %0d",
                           id, way, entry, entries[entry].way));
          end
          if (slot != entries[entry].next_slot) begin
            fail($sformatf("merged command for ID %0d has slot %0d, expected %0d", id, slot,
                           entries[entry].next_slot));
          end
          entries[entry].next_slot = slot + 1;
          if (slot == 0) begin
            if (r.tenant != entries[entry].tenant) begin
              fail($sformatf("target 0 of entry %0d from tenant %0d, entry tenant %0d", entry,
                             r.tenant, entries[entry].tenant));
            end
            misses[r.tenant]++;
          end else begin
            merges[r.tenant]++;
          end
        end
        if (r.predicted && r.expect_hit) begin
          fail($sformatf("ID %0d to valid line %h was served after a fill", id, r.line));
        end
        count_merged++;
      end
      if (write && way_state[set][way] == WAY_RESIDENT && way_line[set][way] == r.line) begin
        way_dirty[set][way] = 1;
      end
      result.merged = merged;
      result.way = way;
      result.entry = entry;
      result.slot = slot;
      result.cycle = cycle;
      result.accept_cycle = r.accept_cycle;
      result.tenant = r.tenant;
      result.write = r.write;
      result.line = r.line;
      results[id] = result;
      requests.delete(id);
    endfunction

    function void fill_command(int set, int way, int tenant, int entry);
      if (!entries[entry].active || !entries[entry].fill_returned || entries[entry].fill_command_seen) begin
        fail($sformatf("FILL for entry %0d that has no accepted fill return", entry));
        return;
      end
      if (set != entries[entry].set || way != entries[entry].way || tenant != entries[entry].tenant) begin
        fail($sformatf("FILL of entry %0d names set %0d way %0d tenant %0d, request named %0d %0d %0d",
                       entry, set, way, tenant, entries[entry].set, entries[entry].way,
                       entries[entry].tenant));
      end
      if (entries[entry].dirty_victim && !entries[entry].evict_seen) begin
        fail($sformatf("FILL of entry %0d before its EVICT", entry));
      end
      if (way_entry[set][way] != entry) begin
        fail($sformatf("FILL of entry %0d into set %0d way %0d, which the grant of entry %0d has taken since",
                       entry, set, way, way_entry[set][way]));
      end
      for (int w = 0; w < WAYS; w++) begin
        if (w != way && way_line[set][w] == entries[entry].line
            && (way_state[set][w] == WAY_RESIDENT || way_state[set][w] == WAY_PENDING)) begin
          fail($sformatf("FILL of line %h into set %0d way %0d while way %0d holds it %s", entries[entry].line,
                         set, way, w, way_state[set][w] == WAY_PENDING ? "for another entry" : "valid"));
        end
      end
      entries[entry].fill_command_seen = 1;
      way_state[entries[entry].set][entries[entry].way] = WAY_RESIDENT;
      way_line[entries[entry].set][entries[entry].way] = entries[entry].line;
      way_dirty[entries[entry].set][entries[entry].way] = 0;
      count_fills++;
    endfunction

    function void evict_command(int set, int way, int tenant, int entry);
      if (!entries[entry].active || !entries[entry].dirty_victim || entries[entry].evict_seen
          || entries[entry].fill_command_seen) begin
        fail($sformatf("EVICT for entry %0d that has no open dirty grant", entry));
        return;
      end
      if (set != entries[entry].set || way != entries[entry].way || tenant != entries[entry].tenant) begin
        fail($sformatf("EVICT of entry %0d names set %0d way %0d tenant %0d, grant named %0d %0d %0d",
                       entry, set, way, tenant, entries[entry].set, entries[entry].way,
                       entries[entry].tenant));
      end
      entries[entry].evict_seen = 1;
      count_evicts++;
    endfunction

    // Miss request on the east port
    function void mem_request(logic [63:0] data);
      bit writeback = data[MREQ_KIND_BIT];
      longint unsigned line = longint'(data[MREQ_ENTRY_LSB-1:MREQ_LINE_LSB]);
      int entry = int'(data[MREQ_TENANT_LSB-1:MREQ_ENTRY_LSB]);
      int tenant = int'(data[MREQ_WAY_LSB-1:MREQ_TENANT_LSB]);
      int way = int'(data[MREQ_CLASS_LSB-1:MREQ_WAY_LSB]);
      int class_field = int'(data[MREQ_SEQ_LSB-1:MREQ_CLASS_LSB]);
      int sequence_number = int'(data[63:MREQ_SEQ_LSB]);
      int set = line_set(line);
      if (entry >= TABLE_ENTRIES) begin
        fail($sformatf("miss request names entry %0d beyond the table", entry));
        return;
      end
      hold_request(tenant, writeback);
      if (class_field != mem_class[tenant]) begin
        fail($sformatf("miss request of tenant %0d carries class %0d, register holds %0d", tenant,
                       class_field, mem_class[tenant]));
      end
      if (writeback) begin
        count_writebacks++;
        if (writeback_open) begin
          fail("second writeback request before the fill request of the first");
        end
        check_sequence(sequence_number);
        if (entries[entry].active && !entries[entry].fill_command_seen) begin
          fail($sformatf("writeback names entry %0d, which is still pending", entry));
        end
        if (!((way_state[set][way] == WAY_RESIDENT || way_state[set][way] == WAY_STALE)
              && way_line[set][way] == line && way_dirty[set][way])) begin
          fail($sformatf("writeback of line %h from set %0d way %0d, which holds %s line %h dirty %0d",
                         line, set, way, way_state[set][way].name(), way_line[set][way],
                         way_dirty[set][way]));
        end
        foreach (entries[e]) begin
          if (entries[e].active && !entries[e].fill_command_seen && entries[e].line == line) begin
            fail($sformatf("writeback of line %h after the fill request of entry %0d for it", line, e));
          end
        end
        writeback_open = 1;
        writeback_entry = entry;
        writeback_sequence = sequence_number;
        writeback_tenant = tenant;
        writeback_way = way;
        writeback_line = line;
        return;
      end

      // Fill request: one grant
      count_fill_requests++;
      grants[tenant]++;
      grant_cycles[tenant].push_back(cycle);
      grant_lines[tenant].push_back(line);
      grant_times[tenant].push_back(now);
      if (writeback_open) begin
        if (entry != writeback_entry || sequence_number != writeback_sequence || tenant != writeback_tenant
            || way != writeback_way || set != line_set(writeback_line)) begin
          fail($sformatf("fill request (entry %0d seq %0d way %0d) does not match its writeback (entry %0d seq %0d way %0d)",
                         entry, sequence_number, way, writeback_entry, writeback_sequence, writeback_way));
        end
      end else begin
        check_sequence(sequence_number);
      end
      if (entries[entry].active && !entries[entry].fill_command_seen) begin
        fail($sformatf("second fill request for entry %0d while it waits for its fill", entry));
      end
      foreach (entries[e]) begin
        if (entries[e].active && !entries[e].fill_command_seen && entries[e].line == line) begin
          fail($sformatf("fill request for line %h while entry %0d holds the same line", line, e));
        end
      end
      case (way_state[set][way])
        WAY_PENDING: begin
          fail($sformatf("fill request replaces set %0d way %0d, which a pending entry holds", set, way));
        end
        WAY_RESIDENT, WAY_STALE: begin
          if (way_dirty[set][way] && !writeback_open) begin
            fail($sformatf("dirty line %h in set %0d way %0d replaced without a writeback",
                           way_line[set][way], set, way));
          end
        end
        default: begin
        end
      endcase
      if (writeback_open && !way_dirty[set][way]) begin
        fail($sformatf("writeback for a clean victim in set %0d way %0d", set, way));
      end

      // A dirty copy of the line elsewhere must be written back before the line is read again
      for (int w = 0; w < WAYS; w++) begin
        if (w != way && (way_state[set][w] == WAY_RESIDENT || way_state[set][w] == WAY_STALE)
            && way_line[set][w] == line && way_dirty[set][w]) begin
          fail($sformatf("fill request for line %h ahead of the writeback of its dirty copy in set %0d way %0d",
                         line, set, w));
        end
      end

      // The same line still valid elsewhere must be replaced by a grant still to come
      for (int w = 0; w < WAYS; w++) begin
        if (w != way && way_state[set][w] == WAY_RESIDENT && way_line[set][w] == line) begin
          way_state[set][w] = WAY_STALE;
        end
      end

      check_quota(set, way, tenant, line);

      if (predicted_victim.exists(line)) begin
        victim_t v = predicted_victim[line];
        if (v.way == -2) begin
          fail($sformatf("line %h granted although no way of set %0d was a legal victim", line, set));
        end else if (v.way >= 0 && v.way != way) begin
          fail($sformatf("line %h replaced way %0d, victim choice gives way %0d", line, way, v.way));
        end
        predicted_victim.delete(line);
      end

      entries[entry] = '{default: 0};
      entries[entry].active = 1;
      entries[entry].fill_request_seen = 1;
      entries[entry].dirty_victim = writeback_open;
      entries[entry].victim_line = writeback_open ? writeback_line : 0;
      entries[entry].line = line;
      entries[entry].set = set;
      entries[entry].way = way;
      entries[entry].tenant = tenant;
      entries[entry].sequence_number = sequence_number;
      entries[entry].grant_cycle = cycle;
      writeback_open = 0;

      way_state[set][way] = WAY_PENDING;
      way_entry[set][way] = entry;
      line_fill_requests[line] = line_fill_requests.exists(line) ? line_fill_requests[line] + 1 : 1;
      way_line[set][way] = line;
      way_dirty[set][way] = 0;
      tag_valid[set][way] = 1;
      way_owner[set][way] = tenant;
      plru_access(set, way);
    endfunction

    // A line the ports show as pending or valid in the set
    function bit line_known(int set, longint unsigned line);
      for (int w = 0; w < WAYS; w++) begin
        if (way_line[set][w] == line && (way_state[set][w] == WAY_PENDING || way_state[set][w] == WAY_RESIDENT)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Way quota at a grant
    // Allocations become visible only at their grants, so the check runs only when no other request of
    // the set can hold an allocation not yet granted, and when the quota was settled before the line's
    // first request.
    function void check_quota(int set, int way, int tenant, longint unsigned line);
      longint first_accept = -1;
      int owned = 0;
      int owned_after;
      bit own_way = tag_valid[set][way] && way_owner[set][way] == tenant;
      foreach (requests[id]) begin
        if (requests[id].set == set) begin
          if (requests[id].line == line) begin
            if (first_accept < 0 || requests[id].accept_cycle < first_accept) begin
              first_accept = requests[id].accept_cycle;
            end
          end else if (!line_known(set, requests[id].line)) begin
            return;
          end
        end
      end
      if (first_accept < 0 || quota_settled[tenant] < 0 || first_accept <= quota_settled[tenant]) begin
        return;
      end
      for (int w = 0; w < WAYS; w++) begin
        if (tag_valid[set][w] && way_owner[set][w] == tenant) begin
          owned++;
        end
      end
      owned_after = own_way ? owned : owned + 1;
      count_quota_checks++;
      if (owned >= way_quota[tenant] && !own_way) begin
        fail($sformatf("tenant %0d owns %0d ways of set %0d with quota %0d, and its grant replaced way %0d of %s",
                       tenant, owned, set, way_quota[tenant], way,
                       tag_valid[set][way] ? $sformatf("tenant %0d", way_owner[set][way]) : "no tenant"));
      end else if (owned_after > (owned > way_quota[tenant] ? owned : way_quota[tenant])) begin
        fail($sformatf("tenant %0d owns %0d ways of set %0d after a grant, quota %0d, %0d before",
                       tenant, owned_after, set, way_quota[tenant], owned));
      end
    endfunction

    // Register write completed at the slice
    function void register_done();
      for (int t = 0; t < TENANTS; t++) begin
        if (quota_settled[t] < 0) begin
          quota_settled[t] = cycle;
        end
      end
    endfunction

    function void check_sequence(int sequence_number);
      if (sequence_known && sequence_number != ((last_sequence + 1) % 256)) begin
        fail($sformatf("grant sequence_number %0d follows %0d", sequence_number, last_sequence));
      end
      last_sequence = sequence_number;
      sequence_known = 1;
    endfunction

    // Fill return sent by the memory side
    function void fill_returned(logic [15:0] data);
      int entry = int'(data[FILL_CHECK_LSB-1:FILL_ENTRY_LSB]);
      int check = int'(data[15:FILL_CHECK_LSB]);
      if (entry < TABLE_ENTRIES && entries[entry].active && entries[entry].fill_request_seen
          && !entries[entry].fill_returned) begin
        entries[entry].fill_returned = 1;
        if (check != int'(entries[entry].line[9:0])) begin
          fill_check_errors++;
        end
      end else begin
        fill_check_errors++;
        count_dropped_returns++;
      end
    endfunction

    function bit fill_requested(longint unsigned line);
      foreach (entries[e]) begin
        if (entries[e].active && entries[e].line == line) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function int fill_request_count(longint unsigned line);
      return line_fill_requests.exists(line) ? line_fill_requests[line] : 0;
    endfunction

    // Entry of the latest grant for a line, or -1
    function int entry_of(longint unsigned line);
      int found = -1;
      foreach (entries[e]) begin
        if (entries[e].active && entries[e].line == line
            && (found < 0 || entries[e].grant_cycle > entries[found].grant_cycle)) begin
          found = e;
        end
      end
      return found;
    endfunction

    function bit answered(int id);
      return results.exists(id) && !requests.exists(id);
    endfunction

    function int outstanding();
      return requests.num();
    endfunction

    // Register map
    function bit register_mapped(int address);
      if (address < 'h18) begin
        return 1;
      end
      return address >= 'h100 && address < 'h200;
    endfunction

    function bit register_read(int address, output bit [31:0] value, output bit [31:0] compare);
      int tenant = (address - 'h100) >> 5;
      int offset = address & 'h1F;
      value = 0;
      compare = 32'hFFFFFFFF;
      if (!register_mapped(address)) begin
        return 1;
      end
      if (address < 'h100) begin
        case (address)
          'h000: value = 32'h41324C32;
          'h004: value = {4'd1, 4'd0, 8'(REPLAY_ENTRIES), 8'(TABLE_ENTRIES), 8'(MSHR_ENTRIES)};
          'h008: compare = 0;
          'h00C: value = fill_check_errors;
          'h014: value = 32'(tenant_hold);
          default: value = 0;
        endcase
        return 0;
      end
      case (offset)
        'h00: value = fill_bucket[tenant];
        'h04: value = wb_bucket[tenant];
        'h08: value = way_quota[tenant];
        'h0C: value = mshr_reserve[tenant];
        'h10: value = mem_class[tenant];
        'h14: value = hits[tenant];
        'h18: value = misses[tenant];
        default: value = merges[tenant];
      endcase
      return 0;
    endfunction

    // A cleared bit may grant from the write on; a set bit is judged once the write's OKAY is seen
    function void hold_write(bit [TENANTS-1:0] value);
      for (int t = 0; t < TENANTS; t++) begin
        if (!value[t]) begin
          hold_judged[t] = 0;
          hold_grace[t] = 0;
          hold_pending_requests[t].delete();
        end else if (!tenant_hold[t]) begin
          hold_pending_requests[t].delete();
        end
      end
      tenant_hold = value;
    endfunction

    // Apply a write and return whether it must end with ERROR
    function bit register_write(int address, bit [31:0] data);
      int tenant = (address - 'h100) >> 5;
      int offset = address & 'h1F;
      if (!register_mapped(address)) begin
        return 1;
      end
      if (address < 'h100) begin
        if (address == 'h014) begin
          hold_write(data[TENANTS-1:0]);
          return 0;
        end
        if (address != 'h010) begin
          return 1;
        end
        if (data[0]) begin
          clear_counters();
        end
        return 0;
      end
      case (offset)
        'h00, 'h04: begin
          // Refuse a rate or burst of 0
          if (data[7:0] == 0 || data[15:8] == 0) begin
            return 1;
          end
          if (offset == 'h00) begin
            fill_bucket[tenant] = data[15:0];
          end else begin
            wb_bucket[tenant] = data[15:0];
          end
        end
        'h08: begin
          if (data[4:0] == 0 || data[4:0] > 16) begin
            return 1;
          end
          way_quota[tenant] = int'(data[4:0]);
          quota_settled[tenant] = -1;
        end
        'h0C: begin
          int sum = int'(data[5:0]);
          bit any_zero = data[5:0] == 0;
          for (int t = 0; t < TENANTS; t++) begin
            if (t != tenant) begin
              sum += mshr_reserve[t];
              any_zero = any_zero || mshr_reserve[t] == 0;
            end
          end

          // Refuse reserves that take every MSHR while a tenant has none, because that tenant could never borrow
          if (sum > MSHR_ENTRIES || (sum == MSHR_ENTRIES && any_zero)) begin
            return 1;
          end
          mshr_reserve[tenant] = int'(data[5:0]);
        end
        'h10: mem_class[tenant] = int'(data[3:0]);
        default: return 1;
      endcase
      return 0;
    endfunction

    // End of run
    function void final_check();
      int shown = 0;
      foreach (requests[id]) begin
        if (shown < 10) begin
          fail($sformatf("request ID %0d (line %h tenant %0d) accepted at cycle %0d never answered", id,
                         requests[id].line, requests[id].tenant, requests[id].accept_cycle));
        end
        shown++;
      end
      if (shown > 0) begin
        fail($sformatf("%0d requests never answered", shown));
      end
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (way_state[s][w] == WAY_STALE) begin
            fail($sformatf("line %h valid in set %0d way %0d and again in another way", way_line[s][w], s, w));
          end
        end
      end
      if (writeback_open) begin
        fail("writeback request without its fill request");
      end
      foreach (entries[e]) begin
        if (entries[e].active && !entries[e].fill_command_seen) begin
          fail($sformatf("entry %0d (line %h) granted at cycle %0d never filled", e, entries[e].line,
                         entries[e].grant_cycle));
        end
      end
    endfunction

  endclass

endpackage
