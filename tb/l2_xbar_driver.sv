// Crossbar request driver

module l2_xbar_driver (
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        xbar_req_valid,
  output logic [63:0] xbar_req_data,
  input  logic        xbar_req_ready
);

  int gap_min = 0;
  int gap_max = 0;
  int gap_count = 0;
  int accepted = 0;
  logic [63:0] queue[$];

  initial begin
    xbar_req_valid = 1'b0;
    xbar_req_data = '0;
  end

  // Drop queued requests with the core reset, which resets the crossbar too
  always @(negedge core_rst_n) begin
    queue.delete();
  end

  function automatic bit idle();
    return queue.size() == 0 && !xbar_req_valid;
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      xbar_req_valid <= 1'b0;
      gap_count = 0;
    end else begin
      if (xbar_req_valid && xbar_req_ready) begin
        void'(queue.pop_front());
        accepted++;
        gap_count = $urandom_range(gap_max, gap_min);
      end
      if (!(xbar_req_valid && !xbar_req_ready)) begin
        if (gap_count > 0) begin
          gap_count--;
          xbar_req_valid <= 1'b0;
        end else if (queue.size() > 0) begin
          xbar_req_valid <= 1'b1;
          xbar_req_data <= queue[0];
        end else begin
          xbar_req_valid <= 1'b0;
        end
      end
    end
  end

endmodule
