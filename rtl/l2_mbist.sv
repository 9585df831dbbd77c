// Memory BIST controller

module l2_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mbist_select,
  input  logic       mbist_start,
  output logic [9:0] mbist_done,
  output logic       bist_active,
  output logic       bist_clear,
  output logic       tag_bist_read,
  output logic       tag_bist_write,
  output logic [7:0] tag_bist_addr,
  output logic       tag_bist_wbit,
  output logic       tag_bist_compare,
  output logic       tag_bist_ebit,
  output logic       victim_bist_read,
  output logic       victim_bist_write,
  output logic [6:0] victim_bist_addr,
  output logic       victim_bist_wbit,
  output logic       victim_bist_compare,
  output logic       victim_bist_ebit,
  output logic       target_bist_read,
  output logic       target_bist_write,
  output logic [5:0] target_bist_addr,
  output logic       target_bist_wbit,
  output logic       target_bist_compare,
  output logic       target_bist_ebit
);

  logic select_sync;
  logic start_sync;
  logic start_previous;
  logic launch;
  logic tag_done;
  logic victim_done;
  logic target_done;

  // bring the wrapper bits into the core clock
  l2_sync #(
    .WIDTH (2)
  ) u_control_sync (
    .clk      (clk),
    .data_in  ({mbist_select, mbist_start}),
    .data_out ({select_sync, start_sync})
  );

  // Start only on a rising edge of the start bit. The edge detector resets to 1, so a
  // start bit left set through the core reset that follows MBIST does not run it again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_previous <= 1'b1;
      launch <= 1'b0;
    end else begin
      start_previous <= start_sync;
      launch <= select_sync && start_sync && !start_previous;
    end
  end

  assign bist_active = select_sync;
  assign bist_clear = launch;

  // tag macros
  l2_mbist_march #(
    .ADDR_BITS (8)
  ) u_tag_march (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (launch),
    .enable     (select_sync),
    .read       (tag_bist_read),
    .write      (tag_bist_write),
    .addr       (tag_bist_addr),
    .write_bit  (tag_bist_wbit),
    .compare    (tag_bist_compare),
    .expect_bit (tag_bist_ebit),
    .done       (tag_done)
  );

  // victim macros
  l2_mbist_march #(
    .ADDR_BITS (7)
  ) u_victim_march (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (launch),
    .enable     (select_sync),
    .read       (victim_bist_read),
    .write      (victim_bist_write),
    .addr       (victim_bist_addr),
    .write_bit  (victim_bist_wbit),
    .compare    (victim_bist_compare),
    .expect_bit (victim_bist_ebit),
    .done       (victim_done)
  );

  // target banks
  l2_mbist_march #(
    .ADDR_BITS (6)
  ) u_target_march (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (launch),
    .enable     (select_sync),
    .read       (target_bist_read),
    .write      (target_bist_write),
    .addr       (target_bist_addr),
    .write_bit  (target_bist_wbit),
    .compare    (target_bist_compare),
    .expect_bit (target_bist_ebit),
    .done       (target_done)
  );

  // report done per macro: tags 0 to 3, victims 4 and 5, targets 6 to 9
  assign mbist_done = {{4{target_done}}, {2{victim_done}}, {4{tag_done}}};

endmodule
