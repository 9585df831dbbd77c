// Target bank model with a stuck read bit

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [5:0]  waddr_in,
  input  logic [5:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  localparam int STUCK_ROW = 37;
  localparam int STUCK_BIT = 21;

  logic [63:0] memory [64];
  logic [63:0] stuck_mask = '0;

  // Only the instance whose path contains +macro_fault gets the fault, so one
  // model file serves every bank.
  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  initial begin
    string target;
    if ($value$plusargs("macro_fault=%s", target) && target.len() > 0 && contains($sformatf("%m"), target)) begin
      stuck_mask[STUCK_BIT] = 1'b1;
      $display("macro_fault: bit %0d of row %0d stuck at 0 in %m", STUCK_BIT, STUCK_ROW);
    end
  end

  // write the bits whose mask is set
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // register the read word, old data on a same-address write
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in] & ~(raddr_in == STUCK_ROW ? stuck_mask : 64'h0);
    end
  end

endmodule
