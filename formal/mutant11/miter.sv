// Target bank fail flag miter

module l2_sram_target_miter #(
  parameter bit CONTROLLER = 1'b0,
  parameter bit SCAN_ENABLE_LOW = 1'b0,
  parameter bit RESET_FIRST = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,
  input  logic        read,
  input  logic [5:0]  read_address,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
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
  logic [63:0] original_read_data;
  logic [63:0] mutant_read_data;
  logic        original_bist_fail;
  logic        mutant_bist_fail;

  // With CONTROLLER the BIST controller drives the BIST inputs on the clock and reset of the
  // bank, as in the core. The wrapper bits, the reset and the functional ports stay free.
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

  // Both copies on the same inputs. The write mask is tied high as in l2_targets, which
  // lets the two macro memories merge.
  l2_sram_target u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_se       (test_se),
    .read          (read),
    .read_address  (read_address),
    .read_data     (original_read_data),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ({64{1'b1}}),
    .bist_active   (bist_active),
    .bist_clear    (bist_clear),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_wbit     (bist_wbit),
    .bist_compare  (bist_compare),
    .bist_ebit     (bist_ebit),
    .bist_fail     (original_bist_fail)
  );

  l2_sram_target_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_se       (test_se),
    .read          (read),
    .read_address  (read_address),
    .read_data     (mutant_read_data),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ({64{1'b1}}),
    .bist_active   (bist_active),
    .bist_clear    (bist_clear),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_wbit     (bist_wbit),
    .bist_compare  (bist_compare),
    .bist_ebit     (bist_ebit),
    .bist_fail     (mutant_bist_fail)
  );

  // compare the state of the two copies
  logic [63:0] row_equal;

  for (genvar i = 0; i < 64; i++) begin : g_row
    assign row_equal[i] = u_original.u_macro.memory[i] == u_mutant.u_macro.memory[i];
  end

  // start both copies in one arbitrary state
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (&row_equal);
      assume (u_original.u_macro.rdata_out == u_mutant.u_macro.rdata_out);
      assume (original_bist_fail == mutant_bist_fail);
    end
  end

  // hold the environment to the conditions of MBIST
  if (SCAN_ENABLE_LOW) begin : g_scan_enable
    always_comb begin
      assume (!test_se);
    end
  end

  if (RESET_FIRST) begin : g_reset
    always_comb begin
      if (first) begin
        assume (!rst_n);
      end
    end
  end

  // the ports
  always_comb begin
    assert (original_bist_fail == mutant_bist_fail);
    assert (original_read_data == mutant_read_data);
  end

  // Strengthen the induction. A fault-free bank holds the March data of the current element,
  // so no compare can mismatch.
  if (CONTROLLER && SCAN_ENABLE_LOW && RESET_FIRST) begin : g_invariant
    logic [2:0]  element;
    logic [5:0]  address;
    logic        running;
    logic        draining;
    logic        down;
    logic        element_write_bit;
    logic        element_read_bit;
    logic        march_write;
    logic        march_read;
    logic [5:0]  march_address;
    logic        march_write_bit;
    logic        read_expect;
    logic        compare;
    logic        expect_bit;
    logic [63:0] row_holds;

    assign element = g_controller.u_mbist.u_target_march.element;
    assign address = g_controller.u_mbist.u_target_march.address;
    assign running = g_controller.u_mbist.u_target_march.running;
    assign draining = g_controller.u_mbist.u_target_march.draining;
    assign down = g_controller.u_mbist.u_target_march.down;
    assign element_write_bit = g_controller.u_mbist.u_target_march.element_write_bit;
    assign element_read_bit = g_controller.u_mbist.u_target_march.element_read_bit;
    assign march_write = g_controller.u_mbist.u_target_march.write;
    assign march_read = g_controller.u_mbist.u_target_march.read;
    assign march_address = g_controller.u_mbist.u_target_march.addr;
    assign march_write_bit = g_controller.u_mbist.u_target_march.write_bit;
    assign read_expect = g_controller.u_mbist.u_target_march.read_expect;
    assign compare = g_controller.u_mbist.u_target_march.compare;
    assign expect_bit = g_controller.u_mbist.u_target_march.expect_bit;

    // Each row, with the write on the macro bus applied, holds the bit that the current
    // element writes once the element has passed it and the bit that it reads otherwise.
    // Rows that the first element has not yet written are free.
    for (genvar i = 0; i < 64; i++) begin : g_row
      logic [63:0] row;
      logic        passed;

      assign row = (march_write && march_address == i) ? {64{march_write_bit}}
                                                       : u_original.u_macro.memory[i];
      assign passed = down ? (6'(i) > address) : (6'(i) < address);
      assign row_holds[i] = !(running && !draining && (element != 3'd0 || passed))
                            || row == {64{passed ? element_write_bit : element_read_bit}};
    end

    always_comb begin
      assert (&row_equal);
      assert (u_original.u_macro.rdata_out == u_mutant.u_macro.rdata_out);
      if (!first) begin
        assert (element <= 3'd5);
        assert (&row_holds);
        assert (!march_read || u_original.u_macro.memory[march_address] == {64{read_expect}});
        assert (!compare || u_original.u_macro.rdata_out == {64{expect_bit}});
        assert (!original_bist_fail);
      end
    end
  end

endmodule
