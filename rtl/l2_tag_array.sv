// Tag array and hit compare

module l2_tag_array
  import l2_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_se,
  // L1
  input  logic         read_valid,
  input  logic [7:0]   read_set,
  input  logic [29:0]  read_tag,
  input  logic         clear_valid,
  input  logic [7:0]   clear_set,
  output logic         write_pending,
  // L2
  output logic [15:0]  valid_l2,
  // L3
  output logic [15:0]  valid_l3,
  output logic         hit,
  output logic [3:0]   hit_way,
  output logic         hit_dirty,
  input  logic [3:0]   victim_way,
  output logic         victim_valid,
  output logic         victim_dirty,
  output logic [29:0]  victim_tag,
  input  logic         allocate,
  input  logic         allocate_dirty,
  input  logic         set_dirty,
  // MBIST
  input  logic         bist_active,
  input  logic         bist_clear,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_wbit,
  input  logic         bist_compare,
  input  logic         bist_ebit,
  output logic [3:0]   bist_fail
);

  localparam int MACROS = 4;

  // pipeline state
  logic         read_l2;
  logic [7:0]   set_l2;
  logic [29:0]  tag_l2 [MACROS];
  logic         read_l3;
  logic [7:0]   set_l3;
  logic [29:0]  tag_l3;
  logic [127:0] row_read [MACROS];
  logic [127:0] row_l3 [MACROS];
  logic [15:0]  hit_l2;
  logic [15:0]  hit_l3;

  // last two row updates; the newer one is also the pending tag write
  logic         update_valid [2];
  logic [7:0]   update_set [2];
  logic [1:0]   update_macro [2];
  logic [127:0] update_row [2];

  // forwarded view at L3
  logic [127:0] row_forward [MACROS];
  logic [15:0]  hit_forward;
  logic [15:0]  dirty_forward;
  logic [MACROS-1:0] forward_newer;
  logic [MACROS-1:0] forward_older;
  logic [3:0]   hit_newer;
  logic [3:0]   hit_older;
  logic [31:0]  victim_word;

  // update built at L3
  logic [3:0]   update_way;
  logic [127:0] update_base;
  logic [127:0] update_next;

  // drive the macros at L1
  logic         macro_read [MACROS];
  logic         macro_write [MACROS];
  logic [7:0]   macro_address;
  logic [127:0] macro_write_data;

  always_comb begin
    if (clear_valid) begin
      macro_address = clear_set;
      macro_write_data = '0;
    end else if (update_valid[0]) begin
      macro_address = update_set[0];
      macro_write_data = update_row[0];
    end else begin
      macro_address = read_set;
      macro_write_data = update_row[0];
    end
    for (int m = 0; m < MACROS; m++) begin
      macro_write[m] = clear_valid || (update_valid[0] && update_macro[0] == m[1:0]);
      macro_read[m] = read_valid;
    end
  end

  assign write_pending = update_valid[0];

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    l2_sram_tag u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_se     (test_se),
      .read        (macro_read[m]),
      .write       (macro_write[m]),
      .address     (macro_address),
      .write_data  (macro_write_data),
      .read_data   (row_read[m]),
      .bist_active (bist_active),
      .bist_clear  (bist_clear),
      .bist_read   (bist_read),
      .bist_write  (bist_write),
      .bist_address(bist_address),
      .bist_wbit   (bist_wbit),
      .bist_compare(bist_compare),
      .bist_ebit   (bist_ebit),
      .bist_fail   (bist_fail[m])
    );
  end

  // register one tag copy per macro for the compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_l2 <= 1'b0;
      read_l3 <= 1'b0;
    end else begin
      read_l2 <= read_valid;
      read_l3 <= read_l2;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      set_l2 <= read_set;
      for (int m = 0; m < MACROS; m++) begin
        tag_l2[m] <= read_tag;
      end
    end
  end

  // compare four ways at each macro
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      for (int j = 0; j < 4; j++) begin
        valid_l2[4 * m + j] = row_read[m][32 * j + TAG_VALID_BIT];
        hit_l2[4 * m + j] = row_read[m][32 * j + TAG_VALID_BIT]
                          && row_read[m][32 * j +: TAG_BITS] == tag_l2[m];
      end
    end
  end

  // register rows and hits for L3
  always_ff @(posedge clk) begin
    if (read_l2) begin
      set_l3 <= set_l2;
      tag_l3 <= tag_l2[0];
    end
  end

  // load the rows without an enable, because the macro outputs hold between reads
  always_ff @(posedge clk) begin
    hit_l3 <= hit_l2;
    for (int m = 0; m < MACROS; m++) begin
      row_l3[m] <= row_read[m];
    end
  end

  // apply the last two row updates of the same set
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      hit_newer[j] = update_row[0][32 * j + TAG_VALID_BIT]
                   && update_row[0][32 * j +: TAG_BITS] == tag_l3;
      hit_older[j] = update_row[1][32 * j + TAG_VALID_BIT]
                   && update_row[1][32 * j +: TAG_BITS] == tag_l3;
    end
    for (int m = 0; m < MACROS; m++) begin
      forward_newer[m] = update_valid[0] && update_set[0] == set_l3 && update_macro[0] == m[1:0];
      forward_older[m] = update_valid[1] && update_set[1] == set_l3 && update_macro[1] == m[1:0];
      if (forward_newer[m]) begin
        row_forward[m] = update_row[0];
        hit_forward[4 * m +: 4] = hit_newer;
      end else if (forward_older[m]) begin
        row_forward[m] = update_row[1];
        hit_forward[4 * m +: 4] = hit_older;
      end else begin
        row_forward[m] = row_l3[m];
        hit_forward[4 * m +: 4] = hit_l3[4 * m +: 4];
      end
      for (int j = 0; j < 4; j++) begin
        valid_l3[4 * m + j] = row_forward[m][32 * j + TAG_VALID_BIT];
        dirty_forward[4 * m + j] = row_forward[m][32 * j + TAG_DIRTY_BIT];
      end
    end
  end

  // encode the hit way
  always_comb begin
    hit = read_l3 && |hit_forward;
    hit_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (hit_forward[w]) begin
        hit_way = hit_way | w[3:0];
      end
    end
    hit_dirty = |(hit_forward & dirty_forward);
  end

  // read the chosen victim way
  assign victim_word = row_forward[victim_way[3:2]][32 * victim_way[1:0] +: 32];
  assign victim_valid = victim_word[TAG_VALID_BIT];
  assign victim_dirty = victim_word[TAG_DIRTY_BIT];
  assign victim_tag = victim_word[TAG_BITS-1:0];

  // build the new row of the way written
  always_comb begin
    update_way = allocate ? victim_way : hit_way;
    update_base = row_forward[update_way[3:2]];
    update_next = update_base;
    for (int j = 0; j < 4; j++) begin
      if (update_way[1:0] == j[1:0]) begin
        if (allocate) begin
          update_next[32 * j +: 32] = {allocate_dirty, 1'b1, tag_l3};
        end else begin
          update_next[32 * j + TAG_DIRTY_BIT] = 1'b1;
        end
      end
    end
  end

  // keep the last two updates and issue the newer as the tag write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid[0] <= 1'b0;
      update_valid[1] <= 1'b0;
    end else begin
      update_valid[0] <= allocate || set_dirty;
      update_valid[1] <= update_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    update_set[0] <= set_l3;
    update_macro[0] <= update_way[3:2];
    update_row[0] <= update_next;
    update_set[1] <= update_set[0];
    update_macro[1] <= update_macro[0];
    update_row[1] <= update_row[0];
  end

  // check that a line sits in one way only
  line_in_one_way: assert property (@(posedge clk) disable iff (!rst_n)
    !read_l3 || (hit_forward & (hit_forward - 16'd1)) == 16'd0);

  tag_update_needs_lookup: assert property (@(posedge clk) disable iff (!rst_n)
    !(allocate || set_dirty) || (read_l3 && !(allocate && set_dirty)));

  tag_read_not_during_write: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_valid && (write_pending || clear_valid)));

endmodule
