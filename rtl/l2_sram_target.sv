// Merged target SRAM wrapper

module l2_sram_target (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,
  input  logic        read,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        bist_active,
  input  logic        bist_clear,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [5:0]  bist_address,
  input  logic        bist_wbit,
  input  logic        bist_compare,
  input  logic        bist_ebit,
  output logic        bist_fail
);

  logic        macro_read;
  logic        macro_write;
  logic [5:0]  macro_read_address;
  logic [5:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;
  logic [63:0] macro_read_data;
  logic        mismatch;

  // select the BIST or the functional ports
  always_comb begin
    if (bist_active) begin
      macro_read = bist_read;
      macro_write = bist_write;
      macro_read_address = bist_address;
      macro_write_address = bist_address;
      macro_write_data = {64{bist_wbit}};
      macro_write_mask = {64{1'b1}};
    end else begin
      macro_read = read;
      macro_write = write;
      macro_read_address = read_address;
      macro_write_address = write_address;
      macro_write_data = write_data;
      macro_write_mask = write_mask;
    end
    if (test_se) begin
      macro_read = 1'b0;
      macro_write = 1'b0;
    end
  end

  fakeregfile_64x64 u_macro (
    .wclk     (clk),
    .rclk     (clk),
    .wen_in   (macro_write),
    .ren_in   (macro_read),
    .waddr_in (macro_write_address),
    .raddr_in (macro_read_address),
    .wdata_in (macro_write_data),
    .wmask_in (macro_write_mask),
    .rdata_out(macro_read_data)
  );

  assign read_data = macro_read_data;

  // compare every read bit with the expected bit
  assign mismatch = |(macro_read_data ^ {64{bist_ebit}});

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_compare && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
