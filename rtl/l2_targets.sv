// Merged target banks

module l2_targets
  import l2_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,
  // L1 read
  input  logic        read_valid,
  input  logic [1:0]  read_bank,
  input  logic [5:0]  read_row,
  // L2 data
  output logic [25:0] read_data,
  // L3 write
  input  logic        write_valid,
  input  logic [1:0]  write_bank,
  input  logic [5:0]  write_row,
  input  logic [25:0] write_data,
  // MBIST
  input  logic        bist_active,
  input  logic        bist_clear,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [5:0]  bist_address,
  input  logic        bist_wbit,
  input  logic        bist_compare,
  input  logic        bist_ebit,
  output logic [3:0]  bist_fail
);

  localparam int BANKS = TARGETS_PER_ENTRY;

  logic [1:0]  bank_l2;
  logic [63:0] row_read [BANKS];

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    l2_sram_target u_sram (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_se      (test_se),
      .read         (read_valid && read_bank == k[1:0]),
      .read_address (read_row),
      .read_data    (row_read[k]),
      .write        (write_valid && write_bank == k[1:0]),
      .write_address(write_row),
      .write_data   ({38'b0, write_data}),
      .write_mask   ({64{1'b1}}),
      .bist_active  (bist_active),
      .bist_clear   (bist_clear),
      .bist_read    (bist_read),
      .bist_write   (bist_write),
      .bist_address (bist_address),
      .bist_wbit    (bist_wbit),
      .bist_compare (bist_compare),
      .bist_ebit    (bist_ebit),
      .bist_fail    (bist_fail[k])
    );
  end

  // select the bank read at L1
  always_ff @(posedge clk) begin
    if (read_valid) begin
      bank_l2 <= read_bank;
    end
  end

  assign read_data = row_read[bank_l2][25:0];

endmodule
