// AHB-Lite master and protocol checks

module l2_ahb_master (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic [31:0] ahb_hrdata
);

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  typedef struct {
    bit select;
    bit active;
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] wdata;
    int other_waits;
    int tag;
  } transfer_t;

  typedef struct {
    int tag;
    bit error;
    bit abandoned;
    logic [31:0] rdata;
    int waits;
    realtime done_time;
  } result_t;

  bit enable = 0;
  int errors = 0;
  int next_tag = 1;
  int max_waits = 0;
  int completed = 0;
  realtime last_done_time = 0;
  transfer_t queue[$];
  result_t results[int];

  // Data phase state
  bit data_valid = 0;
  transfer_t data_transfer;
  int data_cycles = 0;
  bit error_first = 0;
  bit other_ready = 1;
  int other_count = 0;

  // Address phase on the pins
  int current_tag = 0;
  logic [31:0] current_wdata = '0;
  int current_waits = 0;

  // Drive HREADY from the slave that owns the data phase
  assign ahb_hready = (data_valid && data_transfer.select) ? ahb_hreadyout : other_ready;

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  function automatic int push(bit select, bit active, bit write, logic [11:0] address, logic [2:0] size,
                              logic [31:0] wdata, int other_waits);
    transfer_t transfer;
    transfer.select = select;
    transfer.active = active;
    transfer.write = write;
    transfer.address = address;
    transfer.size = size;
    transfer.wdata = wdata;
    transfer.other_waits = other_waits;
    transfer.tag = next_tag;
    next_tag++;
    queue.push_back(transfer);
    return transfer.tag;
  endfunction

  task automatic wait_result(int tag, output result_t result);
    int timeout = 0;
    while (!results.exists(tag)) begin
      @(posedge fabric_clk);
      timeout++;
      if (timeout > 4000) begin
        errors++;
        $display("ERROR ahb %0t: transfer %0d never completed", $realtime, tag);
        result = '{default: 0};
        result.abandoned = 1;
        return;
      end
    end
    result = results[tag];
    results.delete(tag);
    last_done_time = result.done_time;
  endtask

  task automatic wait_fields(int tag, output logic [31:0] rdata, output bit error, output bit abandoned);
    result_t result;
    wait_result(tag, result);
    rdata = result.rdata;
    error = result.error;
    abandoned = result.abandoned;
  endtask

  task automatic access(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, output bit abandoned);
    result_t result;
    int tag = push(1, 1, write, address, size, wdata, 0);
    wait_result(tag, result);
    rdata = result.rdata;
    error = result.error;
    abandoned = result.abandoned;
  endtask

  function automatic bit idle();
    return queue.size() == 0 && !data_valid && ahb_htrans == TRANS_IDLE;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR ahb %0t: %s", $realtime, message);
    end
  endfunction

  function automatic void abandon_all();
    result_t result;
    result = '{default: 0};
    result.abandoned = 1;
    if (data_valid && data_transfer.tag != 0) begin
      result.tag = data_transfer.tag;
      results[result.tag] = result;
    end
    foreach (queue[i]) begin
      result.tag = queue[i].tag;
      results[result.tag] = result;
    end
    queue.delete();
  endfunction

  always @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      abandon_all();
      data_valid = 0;
      data_cycles = 0;
      error_first = 0;
      other_ready = 1;
      ahb_hsel <= 1'b0;
      ahb_htrans <= TRANS_IDLE;
      ahb_hwrite <= 1'b0;
    end else if (enable) begin
      bit hready_now;
      hready_now = ahb_hready;

      // Check the slave response in the data phase
      if (data_valid && data_transfer.select) begin
        data_cycles++;
        if (data_transfer.active) begin
          if (data_cycles == 1 && ahb_hreadyout) begin
            fail($sformatf("HREADYOUT high in the first data-phase cycle of %s 0x%03h",
                           data_transfer.write ? "write" : "read", data_transfer.address));
          end
        end else if (!ahb_hreadyout || ahb_hresp) begin
          fail("IDLE transfer did not get a zero-wait OKAY");
        end
        if (error_first && !(ahb_hresp && ahb_hreadyout)) begin
          fail("ERROR response not held for its second cycle");
        end
        if (ahb_hresp && ahb_hreadyout && !error_first) begin
          fail("ERROR response without its first wait cycle");
        end
        error_first = ahb_hresp && !ahb_hreadyout;
        if (data_cycles > 2000) begin
          fail("data phase longer than 2000 cycles");
          data_cycles = 0;
        end
      end else if (!ahb_hreadyout || ahb_hresp) begin
        fail("HREADYOUT low or ERROR with no transfer to the slave");
      end

      // Complete the data phase
      if (data_valid && hready_now) begin
        if (data_transfer.tag != 0) begin
          result_t result;
          result.tag = data_transfer.tag;
          result.error = data_transfer.select ? ahb_hresp : 1'b0;
          result.abandoned = 0;
          result.rdata = ahb_hrdata;
          result.waits = data_cycles - 1;
          result.done_time = $realtime;
          results[result.tag] = result;
          completed++;
          if (data_cycles - 1 > max_waits) begin
            max_waits = data_cycles - 1;
          end
        end
        data_valid = 0;
        error_first = 0;
      end

      // Other slave wait states
      if (data_valid && !data_transfer.select) begin
        if (other_count > 0) begin
          other_count--;
        end
        other_ready = other_count == 0;
      end

      // Move the address phase into the data phase
      if (hready_now) begin
        if (ahb_htrans == TRANS_NONSEQ || ahb_hsel || current_tag != 0) begin
          data_valid = 1;
          data_cycles = 0;
          data_transfer.select = ahb_hsel;
          data_transfer.active = ahb_htrans == TRANS_NONSEQ;
          data_transfer.write = ahb_hwrite;
          data_transfer.address = ahb_haddr;
          data_transfer.tag = current_tag;
          ahb_hwdata <= current_wdata;
          other_count = current_waits;
          other_ready = ahb_hsel || current_waits == 0;
        end

        // Drive the next address phase
        if (queue.size() > 0) begin
          transfer_t transfer;
          transfer = queue.pop_front();
          ahb_hsel <= transfer.select;
          ahb_htrans <= transfer.active ? TRANS_NONSEQ : TRANS_IDLE;
          ahb_hwrite <= transfer.write;
          ahb_haddr <= transfer.address;
          ahb_hsize <= transfer.size;
          current_tag = transfer.tag;
          current_wdata = transfer.wdata;
          current_waits = transfer.other_waits;
        end else begin
          ahb_hsel <= 1'b0;
          ahb_htrans <= TRANS_IDLE;
          ahb_hwrite <= 1'b0;
          current_tag = 0;
          current_wdata = '0;
          current_waits = 0;
        end
      end
    end
  end

  // Check the reset response of the slave after the edge that resets it
  int reset_edges = 0;

  always @(posedge fabric_clk) begin
    if (fabric_rst_n) begin
      reset_edges = 0;
    end else begin
      reset_edges++;
      if (reset_edges > 1 && enable && (!ahb_hreadyout || ahb_hresp)) begin
        fail($sformatf("HREADYOUT %0d HRESP %0d at fabric edge %0d of the reset", ahb_hreadyout, ahb_hresp,
                       reset_edges));
      end
    end
  end

endmodule
