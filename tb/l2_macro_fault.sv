// Stuck cell in a macro model

module l2_macro_fault #(
  parameter int ROWS = 64,
  parameter int WIDTH = 64
) (
  input logic           clk,
  ref   logic [WIDTH-1:0] memory [ROWS]
);

  import l2_fault_pkg::*;

  string path;
  int seen = -1;
  bit selected = 0;

  initial begin
    path = $sformatf("%m");
    macros_attached++;
  end

  // Take up a new fault when the bench names one
  // Set the cell again before every rising edge, so each read and each write-back sees it stuck.
  always @(negedge clk) begin
    if (seen != fault_generation) begin
      seen = fault_generation;
      selected = fault_place != "" && contains(plain(path), plain(fault_place));
      if (selected) begin
        fault_holders++;
        $display("[%0t] fault: row %0d bit %0d stuck at %0d in %s", $realtime, fault_row, fault_bit, fault_value,
                 path);
      end
    end
    if (selected) begin
      memory[fault_row][fault_bit] = fault_value;
    end
  end

endmodule
