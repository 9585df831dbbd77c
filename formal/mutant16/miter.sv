// Target bank miter

module l2_targets_miter #(
  parameter bit CONTROLLER = 1'b0,
  parameter bit SCAN_ENABLE_LOW = 1'b0,
  parameter bit NO_TRAFFIC_IN_BIST = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,
  input  logic        read_valid,
  input  logic [1:0]  read_bank,
  input  logic [5:0]  read_row,
  input  logic        write_valid,
  input  logic [1:0]  write_bank,
  input  logic [5:0]  write_row,
  input  logic [25:0] write_data,
  input  logic        free_bist_active,
  input  logic        free_bist_clear,
  input  logic        free_bist_read,
  input  logic        free_bist_write,
  input  logic [5:0]  free_bist_address,
  input  logic        free_bist_wbit,
  input  logic        free_bist_compare,
  input  logic        free_bist_ebit,
  input  logic        mbist_select,
  input  logic        mbist_start
);

  logic        bist_active;
  logic        bist_clear;
  logic        bist_read;
  logic        bist_write;
  logic [5:0]  bist_address;
  logic        bist_wbit;
  logic        bist_compare;
  logic        bist_ebit;
  logic [25:0] original_read_data;
  logic [25:0] mutant_read_data;
  logic [3:0]  original_bist_fail;
  logic [3:0]  mutant_bist_fail;

  // With CONTROLLER the BIST controller drives the BIST inputs on the clock and reset of the
  // target banks, as in the core. One controller serves both copies, because nothing in it
  // depends on the banks.
  if (CONTROLLER) begin : g_controller
    logic [9:0] done;
    logic       tag_read, tag_write, tag_wbit, tag_compare, tag_ebit;
    logic [7:0] tag_address;
    logic       victim_read, victim_write, victim_wbit, victim_compare, victim_ebit;
    logic [6:0] victim_address;

    l2_mbist u_mbist (
      .clk                 (clk),
      .rst_n               (rst_n),
      .mbist_select        (mbist_select),
      .mbist_start         (mbist_start),
      .mbist_done          (done),
      .bist_active         (bist_active),
      .bist_clear          (bist_clear),
      .tag_bist_read       (tag_read),
      .tag_bist_write      (tag_write),
      .tag_bist_addr       (tag_address),
      .tag_bist_wbit       (tag_wbit),
      .tag_bist_compare    (tag_compare),
      .tag_bist_ebit       (tag_ebit),
      .victim_bist_read    (victim_read),
      .victim_bist_write   (victim_write),
      .victim_bist_addr    (victim_address),
      .victim_bist_wbit    (victim_wbit),
      .victim_bist_compare (victim_compare),
      .victim_bist_ebit    (victim_ebit),
      .target_bist_read    (bist_read),
      .target_bist_write   (bist_write),
      .target_bist_addr    (bist_address),
      .target_bist_wbit    (bist_wbit),
      .target_bist_compare (bist_compare),
      .target_bist_ebit    (bist_ebit)
    );
  end else begin : g_free
    assign bist_active = free_bist_active;
    assign bist_clear = free_bist_clear;
    assign bist_read = free_bist_read;
    assign bist_write = free_bist_write;
    assign bist_address = free_bist_address;
    assign bist_wbit = free_bist_wbit;
    assign bist_compare = free_bist_compare;
    assign bist_ebit = free_bist_ebit;
  end

  // both copies on the same inputs
  l2_targets u_original (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_se      (test_se),
    .read_valid   (read_valid),
    .read_bank    (read_bank),
    .read_row     (read_row),
    .read_data    (original_read_data),
    .write_valid  (write_valid),
    .write_bank   (write_bank),
    .write_row    (write_row),
    .write_data   (write_data),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_wbit    (bist_wbit),
    .bist_compare (bist_compare),
    .bist_ebit    (bist_ebit),
    .bist_fail    (original_bist_fail)
  );

  l2_targets_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_se      (test_se),
    .read_valid   (read_valid),
    .read_bank    (read_bank),
    .read_row     (read_row),
    .read_data    (mutant_read_data),
    .write_valid  (write_valid),
    .write_bank   (write_bank),
    .write_row    (write_row),
    .write_data   (write_data),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_wbit    (bist_wbit),
    .bist_compare (bist_compare),
    .bist_ebit    (bist_ebit),
    .bist_fail    (mutant_bist_fail)
  );

  // compare the state of the two copies
  logic [3:0]  memory_equal;
  logic [3:0]  word_equal;
  logic [3:0]  fail_equal;
  logic        bank_equal;
  logic        bank1_word_differs;

  for (genvar k = 0; k < 4; k++) begin : g_compare
    logic [63:0] row_equal;

    for (genvar i = 0; i < 64; i++) begin : g_row
      assign row_equal[i] = u_original.g_bank[k].u_sram.u_macro.memory[i]
                            == u_mutant.g_bank[k].u_sram.u_macro.memory[i];
    end

    assign memory_equal[k] = &row_equal;
    assign word_equal[k] = u_original.g_bank[k].u_sram.u_macro.rdata_out
                           == u_mutant.g_bank[k].u_sram.u_macro.rdata_out;
    assign fail_equal[k] = u_original.g_bank[k].u_sram.bist_fail
                           == u_mutant.g_bank[k].u_sram.bist_fail;
  end

  assign bank_equal = u_original.bank_l2 == u_mutant.bank_l2;
  assign bank1_word_differs = !word_equal[1];

  // start both copies in one arbitrary state
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (&memory_equal);
      assume (&word_equal);
      assume (&fail_equal);
      assume (bank_equal);
    end
  end

  // hold the environment to the modes of the specification
  if (SCAN_ENABLE_LOW) begin : g_scan_enable
    always_comb begin
      assume (!test_se);
    end
  end

  if (NO_TRAFFIC_IN_BIST) begin : g_traffic
    always_comb begin
      assume (!(read_valid && bist_active));
    end
  end

  // the ports
  always_comb begin
    assert (original_read_data == mutant_read_data);
    assert (original_bist_fail == mutant_bist_fail);
  end

  // Only bank 1's read register may differ, and in the modes only where nothing reads it.
  always_comb begin
    assert (&memory_equal);
    assert (bank_equal);
    assert (word_equal[0] && word_equal[2] && word_equal[3]);
  end

  if (CONTROLLER && SCAN_ENABLE_LOW && NO_TRAFFIC_IN_BIST) begin : g_invariant
    always_comb begin
      assert (!(bank1_word_differs && u_original.bank_l2 == 2'd1));
      assert (!(bank1_word_differs && bist_compare));
    end

    // the mutant's extra read does change bank 1's read register
    always_comb begin
      cover (bank1_word_differs);
      cover (bank1_word_differs && bist_active);
    end
  end

endmodule
