// Ainslie-L2 shared definitions

package l2_pkg;

  // sizing
  parameter int MSHR_ENTRIES = 34;
  parameter int QUEUED_ENTRIES = 16;
  parameter int TABLE_ENTRIES = MSHR_ENTRIES + QUEUED_ENTRIES;
  parameter int ENTRY_BITS = 6;
  parameter int QUEUED_PER_TENANT = 2;
  parameter int TARGETS_PER_ENTRY = 4;
  parameter int REPLAY_ENTRIES = 8;
  parameter int SKID_ENTRIES = 4;
  parameter int FILL_QUEUE_ENTRIES = 4;
  parameter int EVICT_QUEUE_ENTRIES = 4;
  parameter int TENANTS = 8;
  parameter int WAYS = 16;
  parameter int SETS = 256;

  // credits
  parameter int CREDIT_BITS = 5;
  parameter int CREDIT_MAX = 31;

  // address fields
  parameter int SET_BITS = 8;
  parameter int TAG_BITS = 30;
  parameter int LINE_BITS = 38;
  parameter int ID_BITS = 18;

  // request fields, xbar_req_data
  parameter int REQ_SET_LSB = 0;
  parameter int REQ_TAG_LSB = 8;
  parameter int REQ_TENANT_LSB = 38;
  parameter int REQ_WRITE_BIT = 41;
  parameter int REQ_MASK_LSB = 42;
  parameter int REQ_ID_LSB = 46;

  // command fields, dp_cmd_data
  parameter int CMD_KIND_LSB = 0;
  parameter int CMD_SET_LSB = 2;
  parameter int CMD_WAY_LSB = 10;
  parameter int CMD_MASK_LSB = 14;
  parameter int CMD_TENANT_LSB = 18;
  parameter int CMD_ID_LSB = 21;
  parameter int CMD_ENTRY_LSB = 39;
  parameter int CMD_SLOT_LSB = 45;
  parameter int CMD_MERGED_BIT = 47;

  // command kinds
  parameter logic [1:0] CMD_READ = 2'd0;
  parameter logic [1:0] CMD_WRITE = 2'd1;
  parameter logic [1:0] CMD_FILL = 2'd2;
  parameter logic [1:0] CMD_EVICT = 2'd3;

  // miss request fields, mem_req_data
  parameter int MREQ_KIND_BIT = 0;
  parameter int MREQ_LINE_LSB = 1;
  parameter int MREQ_ENTRY_LSB = 39;
  parameter int MREQ_TENANT_LSB = 45;
  parameter int MREQ_WAY_LSB = 48;
  parameter int MREQ_CLASS_LSB = 52;
  parameter int MREQ_SEQ_LSB = 56;

  // fill return fields, mem_fill_data
  parameter int FILL_ENTRY_LSB = 0;
  parameter int FILL_CHECK_LSB = 6;
  parameter int FILL_CHECK_BITS = 10;

  // tag row: way j of a macro at bits 32j+31 to 32j
  parameter int TAG_VALID_BIT = 30;
  parameter int TAG_DIRTY_BIT = 31;

  // victim row: owner of way w at bits 3w+2 to 3w, pseudo-LRU above
  parameter int PLRU_LSB = 48;
  parameter int PLRU_BITS = 15;

  // target row
  parameter int TGT_ID_LSB = 0;
  parameter int TGT_WRITE_BIT = 18;
  parameter int TGT_MASK_LSB = 19;
  parameter int TGT_TENANT_LSB = 23;

  // wrapper instructions
  parameter int WIR_BITS = 3;
  parameter logic [2:0] WS_BYPASS = 3'd0;
  parameter logic [2:0] WS_EXTEST = 3'd1;
  parameter logic [2:0] WS_PRELOAD = 3'd2;
  parameter logic [2:0] WS_INTEST = 3'd3;
  parameter logic [2:0] WP_INTEST = 3'd4;
  parameter logic [2:0] WS_MBIST = 3'd5;

  // scan groups
  parameter int SCAN_GROUPS = 4;
  parameter int SCAN_CHAINS = 16;

  // group of each unit, balanced from the synthesized flop counts
  parameter int GROUP_INGRESS = 0;
  parameter int GROUP_LOOKUP = 0;
  parameter int GROUP_TAG_ARRAY = 0;
  parameter int GROUP_VICTIM = 1;
  parameter int GROUP_QOS = 1;
  parameter int GROUP_EGRESS = 1;
  parameter int GROUP_REGISTERS = 1;
  parameter int GROUP_TARGETS = 2;
  parameter int GROUP_AHB = 2;
  parameter int GROUP_MBIST = 2;

  // group of each pending-line entry; the table's own registers follow entry 0
  function automatic int entry_group(input int entry);
    if (entry < 23) begin
      return 2;
    end
    return 3;
  endfunction

endpackage
