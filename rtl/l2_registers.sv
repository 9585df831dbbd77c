// Register file

module l2_registers
  import l2_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fabric_rst_n,
  input  logic        bus_req,
  input  logic [9:0]  bus_word,
  input  logic        bus_write,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,
  output logic        bus_error,
  output logic [63:0] fill_rate,
  output logic [63:0] fill_burst,
  output logic [63:0] wb_rate,
  output logic [63:0] wb_burst,
  output logic [39:0] way_quota,
  output logic [47:0] mshr_reserve,
  output logic [31:0] mem_class,
  output logic [7:0]  tenant_hold,
  input  logic        init_done,
  input  logic [5:0]  mshrs_in_use,
  input  logic [4:0]  queued_in_use,
  input  logic [3:0]  replay_in_use,
  input  logic        admission_refused,
  input  logic        hit_event,
  input  logic        miss_event,
  input  logic        merge_event,
  input  logic [2:0]  event_tenant,
  input  logic        fill_check_error
);

  localparam logic [31:0] ID_VALUE = 32'h4132_4C32;
  // metal revision: 0 in release 1.2 and earlier, 1 in release 1.3
  localparam logic [3:0] METAL_REVISION = 4'd1;
  localparam logic [31:0] CONFIG_VALUE = {METAL_REVISION, 4'd0, 8'(REPLAY_ENTRIES), 8'(TABLE_ENTRIES), 8'(MSHR_ENTRIES)};
  localparam int SUM_BITS = 9;

  // global words
  localparam logic [2:0] WORD_ID = 3'd0;
  localparam logic [2:0] WORD_CONFIG = 3'd1;
  localparam logic [2:0] WORD_STATUS = 3'd2;
  localparam logic [2:0] WORD_FILL_CHECK = 3'd3;
  localparam logic [2:0] WORD_CONTROL = 3'd4;
  localparam logic [2:0] WORD_TENANT_HOLD = 3'd5;

  // tenant words
  localparam logic [2:0] WORD_FILL_BUCKET = 3'd0;
  localparam logic [2:0] WORD_WB_BUCKET = 3'd1;
  localparam logic [2:0] WORD_WAY_QUOTA = 3'd2;
  localparam logic [2:0] WORD_MSHR_RESERVE = 3'd3;
  localparam logic [2:0] WORD_MEM_CLASS = 3'd4;
  localparam logic [2:0] WORD_HITS = 3'd5;
  localparam logic [2:0] WORD_MISSES = 3'd6;
  localparam logic [2:0] WORD_MERGES = 3'd7;

  // configuration and counters
  logic [7:0]  fill_rate_reg [TENANTS];
  logic [7:0]  fill_burst_reg [TENANTS];
  logic [7:0]  wb_rate_reg [TENANTS];
  logic [7:0]  wb_burst_reg [TENANTS];
  logic [4:0]  way_quota_reg [TENANTS];
  logic [5:0]  mshr_reserve_reg [TENANTS];
  logic [3:0]  mem_class_reg [TENANTS];
  logic [31:0] hits [TENANTS];
  logic [31:0] misses [TENANTS];
  logic [31:0] merges [TENANTS];
  logic [31:0] fill_check_errors;
  logic        tags_ready;

  // event stage
  logic [TENANTS-1:0] hit_count;
  logic [TENANTS-1:0] miss_count;
  logic [TENANTS-1:0] merge_count;
  logic               fill_check_count;

  // handshake and access pipeline
  logic                handshake_rst_n;
  logic                req_sync;
  logic                armed;
  logic                start;
  logic                capture_valid;
  logic                decode_valid;
  logic                check_valid;
  logic [9:0]          word;
  logic                write;
  logic [31:0]         wdata;
  logic                global_select;
  logic                tenant_select;
  logic [2:0]          tenant;
  logic [2:0]          offset;
  logic [31:0]         tenant_read;
  logic [31:0]         global_read;
  logic [SUM_BITS-1:0] reserve_total;
  logic [SUM_BITS-1:0] reserve_others;
  logic [SUM_BITS-1:0] reserve_new;
  logic [TENANTS-1:0]  reserve_zero;
  logic                zero_others;
  logic                read_only;
  logic                quota_bad;
  logic                reserve_bad;
  logic                bucket_bad;
  logic                access_error;
  logic                commit;
  logic                clear_counters;
  logic                hold_stall;
  logic                stall_set;
  logic                stall_clear;

  // Either reset clears this half. The fabric reset arrives through a synchronizer into the core clock.
  assign handshake_rst_n = rst_n && fabric_rst_n;

  // bring the request into the core clock
  l2_sync u_req_sync (
    .clk      (clk),
    .data_in  (bus_req),
    .data_out (req_sync)
  );

  // A request already high when this half leaves reset was raised before the reset, so it
  // must be seen low once before an access is started.
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      armed <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end
  end

  assign start = req_sync && armed && !bus_ack && !capture_valid && !decode_valid && !check_valid;

  // step the access through capture, decode, check and commit
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      capture_valid <= 1'b0;
      decode_valid <= 1'b0;
      check_valid <= 1'b0;
      bus_ack <= 1'b0;
    end else begin
      capture_valid <= start;
      decode_valid <= capture_valid;
      check_valid <= decode_valid;
      if (check_valid) begin
        bus_ack <= 1'b1;
      end else if (!req_sync) begin
        bus_ack <= 1'b0;
      end
    end
  end

  // capture the fabric's stable address and data
  always_ff @(posedge clk) begin
    if (start) begin
      word <= bus_word;
      write <= bus_write;
      wdata <= bus_wdata;
    end
  end

  assign global_select = (word[9:3] == 7'h00) && (word[2:0] <= WORD_TENANT_HOLD);
  assign tenant_select = (word[9:6] == 4'h1);
  assign tenant = word[5:3];
  assign offset = word[2:0];

  // read the addressed tenant and global words, sum the other tenants' reserves
  always_ff @(posedge clk) begin
    if (capture_valid) begin
      case (offset)
        WORD_FILL_BUCKET: tenant_read <= {16'd0, fill_burst_reg[tenant], fill_rate_reg[tenant]};
        WORD_WB_BUCKET: tenant_read <= {16'd0, wb_burst_reg[tenant], wb_rate_reg[tenant]};
        WORD_WAY_QUOTA: tenant_read <= {27'd0, way_quota_reg[tenant]};
        WORD_MSHR_RESERVE: tenant_read <= {26'd0, mshr_reserve_reg[tenant]};
        WORD_MEM_CLASS: tenant_read <= {28'd0, mem_class_reg[tenant]};
        WORD_HITS: tenant_read <= hits[tenant];
        WORD_MISSES: tenant_read <= misses[tenant];
        WORD_MERGES: tenant_read <= merges[tenant];
      endcase
      case (offset)
        WORD_ID: global_read <= ID_VALUE;
        WORD_CONFIG: global_read <= CONFIG_VALUE;
        WORD_STATUS: global_read <= {4'd0, replay_in_use, 3'd0, queued_in_use, 2'd0, mshrs_in_use, 6'd0, hold_stall, tags_ready};
        WORD_FILL_CHECK: global_read <= fill_check_errors;
        WORD_TENANT_HOLD: global_read <= {24'd0, tenant_hold};
        default: global_read <= 32'd0;
      endcase
      reserve_others <= reserve_total - SUM_BITS'(mshr_reserve_reg[tenant]);
      zero_others <= |(reserve_zero & ~(TENANTS'(1) << tenant));
    end
  end

  // Sum the reserves a cycle ahead, off the access path. A reserve write commits long before
  // the next access is captured, so the sum is never stale when it is used.
  always_ff @(posedge clk) begin
    reserve_total <= reserve_sum(mshr_reserve_reg);
    for (int t = 0; t < TENANTS; t++) begin
      reserve_zero[t] <= mshr_reserve_reg[t] == 6'd0;
    end
  end

  function automatic logic [SUM_BITS-1:0] reserve_sum(input logic [5:0] reserve [TENANTS]);
    logic [SUM_BITS-1:0] pair [TENANTS/2];
    for (int p = 0; p < TENANTS / 2; p++) begin
      pair[p] = SUM_BITS'(reserve[2*p]) + SUM_BITS'(reserve[2*p+1]);
    end
    return (pair[0] + pair[1]) + (pair[2] + pair[3]);
  endfunction

  // check the write against the access rules
  assign read_only = global_select ? (offset < WORD_CONTROL) : (offset >= WORD_HITS);
  assign quota_bad = tenant_select
                  && (offset == WORD_WAY_QUOTA)
                  && ((wdata[4:0] == 5'd0) || (wdata[4:0] > 5'd16));
  // A tenant with no reserve borrows only while the reserves leave a shared entry, and a tenant
  // without a rate or burst never gets a token, so either would leave its queued misses waiting.
  assign reserve_new = reserve_others + SUM_BITS'(wdata[5:0]);
  assign reserve_bad = tenant_select
                    && (offset == WORD_MSHR_RESERVE)
                    && ((reserve_new > SUM_BITS'(MSHR_ENTRIES))
                     || ((reserve_new == SUM_BITS'(MSHR_ENTRIES)) && ((wdata[5:0] == 6'd0) || zero_others)));
  assign bucket_bad = tenant_select
                   && ((offset == WORD_FILL_BUCKET) || (offset == WORD_WB_BUCKET))
                   && ((wdata[7:0] == 8'd0) || (wdata[15:8] == 8'd0));
  assign access_error = !(global_select || tenant_select)
                     || (write && (read_only || quota_bad || reserve_bad || bucket_bad));

  // Register the response, held until the next access. No reset clears it: the fabric half sees a core
  // reset two fabric edges late and may still take an acknowledge raised before it.
  always_ff @(posedge clk) begin
    if (decode_valid) begin
      bus_rdata <= (write || access_error) ? 32'd0 : (tenant_select ? tenant_read : global_read);
      bus_error <= access_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      commit <= 1'b0;
    end else begin
      commit <= decode_valid && write && !access_error;
    end
  end

  assign clear_counters = commit && global_select && (offset == WORD_CONTROL) && wdata[0];

  // Hold stall (release 1.3): sticky, set when admission refuses a waiting request while any hold bit is 1,
  // cleared by a CONTROL write with bit 1 set. A set in the cycle of the clear wins, so no stall is lost. Only
  // the core reset clears it.
  assign stall_set = admission_refused && (|tenant_hold);
  assign stall_clear = commit && global_select && (offset == WORD_CONTROL) && wdata[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_stall <= 1'b0;
    end else if (stall_set) begin
      hold_stall <= 1'b1;
    end else if (stall_clear) begin
      hold_stall <= 1'b0;
    end
  end

  // Grant hold. Either reset clears it, so that a fabric reset alone leaves no hold that its
  // writer no longer knows of. The write lands on the edge at which the acknowledge rises.
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      tenant_hold <= '0;
    end else if (commit && global_select && (offset == WORD_TENANT_HOLD)) begin
      tenant_hold <= wdata[7:0];
    end
  end

  // tenant configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TENANTS; t++) begin
        fill_rate_reg[t] <= 8'hFF;
        fill_burst_reg[t] <= 8'h10;
        wb_rate_reg[t] <= 8'hFF;
        wb_burst_reg[t] <= 8'h10;
        way_quota_reg[t] <= 5'd16;
        mshr_reserve_reg[t] <= 6'd0;
        mem_class_reg[t] <= 4'd0;
      end
    end else if (commit && tenant_select) begin
      case (offset)
        WORD_FILL_BUCKET: begin
          fill_rate_reg[tenant] <= wdata[7:0];
          fill_burst_reg[tenant] <= wdata[15:8];
        end
        WORD_WB_BUCKET: begin
          wb_rate_reg[tenant] <= wdata[7:0];
          wb_burst_reg[tenant] <= wdata[15:8];
        end
        WORD_WAY_QUOTA: begin
          way_quota_reg[tenant] <= wdata[4:0];
        end
        WORD_MSHR_RESERVE: begin
          mshr_reserve_reg[tenant] <= wdata[5:0];
        end
        WORD_MEM_CLASS: begin
          mem_class_reg[tenant] <= wdata[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  // pack the configuration for the core
  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      fill_rate[8*t +: 8] = fill_rate_reg[t];
      fill_burst[8*t +: 8] = fill_burst_reg[t];
      wb_rate[8*t +: 8] = wb_rate_reg[t];
      wb_burst[8*t +: 8] = wb_burst_reg[t];
      way_quota[5*t +: 5] = way_quota_reg[t];
      mshr_reserve[6*t +: 6] = mshr_reserve_reg[t];
      mem_class[4*t +: 4] = mem_class_reg[t];
    end
  end

  // Keep the invalidation flag once set, whether init_done is a pulse or a level.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags_ready <= 1'b0;
    end else if (init_done) begin
      tags_ready <= 1'b1;
    end
  end

  // register the events per tenant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_count <= '0;
      miss_count <= '0;
      merge_count <= '0;
      fill_check_count <= 1'b0;
    end else begin
      for (int t = 0; t < TENANTS; t++) begin
        hit_count[t] <= hit_event && (event_tenant == 3'(t));
        miss_count[t] <= miss_event && (event_tenant == 3'(t));
        merge_count[t] <= merge_event && (event_tenant == 3'(t));
      end
      fill_check_count <= fill_check_error;
    end
  end

  // A clear in the same cycle as an event wins, so the event is not counted.
  always_ff @(posedge clk) begin
    if (!rst_n || clear_counters) begin
      for (int t = 0; t < TENANTS; t++) begin
        hits[t] <= '0;
        misses[t] <= '0;
        merges[t] <= '0;
      end
      fill_check_errors <= '0;
    end else begin
      for (int t = 0; t < TENANTS; t++) begin
        if (hit_count[t]) begin
          hits[t] <= hits[t] + 32'd1;
        end
        if (miss_count[t]) begin
          misses[t] <= misses[t] + 32'd1;
        end
        if (merge_count[t]) begin
          merges[t] <= merges[t] + 32'd1;
        end
      end
      if (fill_check_count) begin
        fill_check_errors <= fill_check_errors + 32'd1;
      end
    end
  end

endmodule
