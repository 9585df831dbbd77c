// Pending-line table entry

module l2_mshr_entry
  import l2_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // L2 compare
  input  logic        compare_valid,
  input  logic [37:0] compare_line,
  output logic        line_match,
  output logic        victim_match,
  output logic [15:0] held_way,
  // updates
  input  logic        allocate,
  input  logic [37:0] allocate_line,
  input  logic [2:0]  allocate_tenant,
  input  logic [3:0]  allocate_way,
  input  logic [29:0] allocate_victim_tag,
  input  logic        allocate_victim_dirty,
  input  logic        merge,
  input  logic        grant,
  input  logic        writeback,
  input  logic        fill,
  input  logic        free,
  // state
  output logic [1:0]  state,
  output logic [37:0] line,
  output logic [2:0]  tenant,
  output logic [3:0]  way,
  output logic [29:0] victim_tag,
  output logic        victim_pending,
  output logic [2:0]  count
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] QUEUED = 2'd1;
  localparam logic [1:0] ISSUED = 2'd2;
  localparam logic [1:0] FILLED = 2'd3;

  logic victim_dirty;
  logic writeback_sent;
  logic set_equal;

  // move through FREE, QUEUED, ISSUED, FILLED
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FREE;
    end else if (allocate) begin
      state <= QUEUED;
    end else if (free) begin
      state <= FREE;
    end else if (fill) begin
      state <= FILLED;
    end else if (grant) begin
      state <= ISSUED;
    end
  end

  // capture the line and victim at allocation
  always_ff @(posedge clk) begin
    if (allocate) begin
      line <= allocate_line;
      tenant <= allocate_tenant;
      way <= allocate_way;
      victim_tag <= allocate_victim_tag;
      victim_dirty <= allocate_victim_dirty;
    end
  end

  // count targets and note the writeback
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      writeback_sent <= 1'b0;
    end else if (allocate) begin
      count <= 3'd1;
      writeback_sent <= 1'b0;
    end else begin
      if (merge) begin
        count <= count + 3'd1;
      end
      if (writeback) begin
        writeback_sent <= 1'b1;
      end
    end
  end

  assign victim_pending = state != FREE && victim_dirty && !writeback_sent;

  // compare the line, the set and the held victim at L2
  assign set_equal = line[SET_BITS-1:0] == compare_line[SET_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_match <= 1'b0;
      victim_match <= 1'b0;
    end else begin
      line_match <= compare_valid && state != FREE && set_equal
                 && line[LINE_BITS-1:SET_BITS] == compare_line[LINE_BITS-1:SET_BITS];
      victim_match <= compare_valid && victim_pending && set_equal
                   && victim_tag == compare_line[LINE_BITS-1:SET_BITS];
    end
  end

  always_comb begin
    held_way = '0;
    held_way[way] = compare_valid && state != FREE && set_equal;
  end

  // check the update order
  entry_allocate_when_free: assert property (@(posedge clk) disable iff (!rst_n)
    !allocate || state == FREE);

  entry_merge_below_four: assert property (@(posedge clk) disable iff (!rst_n)
    !merge || (state != FREE && state != FILLED && count < 3'd4));

  entry_fill_when_issued: assert property (@(posedge clk) disable iff (!rst_n)
    !fill || state == ISSUED);

  entry_free_when_filled: assert property (@(posedge clk) disable iff (!rst_n)
    !free || state == FILLED);

  entry_grant_when_queued: assert property (@(posedge clk) disable iff (!rst_n)
    !grant || state == QUEUED);

endmodule
