// Tag SRAM wrapper

module l2_sram_tag (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_se,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,
  input  logic         bist_active,
  input  logic         bist_clear,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_wbit,
  input  logic         bist_compare,
  input  logic         bist_ebit,
  output logic         bist_fail
);

  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [127:0] macro_write_data;
  logic [127:0] macro_read_data;
  logic         mismatch;

  // select the BIST or the functional port
  always_comb begin
    if (bist_active) begin
      macro_enable = bist_read || bist_write;
      macro_write = bist_write;
      macro_address = bist_address;
      macro_write_data = {128{bist_wbit}};
    end else begin
      macro_enable = read || write;
      macro_write = write;
      macro_address = address;
      macro_write_data = write_data;
    end
    if (test_se) begin
      macro_enable = 1'b0;
    end
  end

  fakeram_256x128 u_macro (
    .clk    (clk),
    .ce_in  (macro_enable),
    .we_in  (macro_write),
    .addr_in(macro_address),
    .wd_in  (macro_write_data),
    .rd_out (macro_read_data)
  );

  assign read_data = macro_read_data;

  // compare every read bit with the expected bit
  assign mismatch = |(macro_read_data ^ {128{bist_ebit}});

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_compare && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // check for a read and a write in one cycle
  tag_port_single_access: assert property (@(posedge clk) disable iff (!rst_n)
    !(read && write));

endmodule
