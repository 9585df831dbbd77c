// Data partition credit agent

module l2_partition_agent (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        dp_cmd_valid,
  output logic        dp_cmd_credit
);

  int initial_credits = 16;
  int start_delay = 2;
  int delay_min = 1;
  int delay_max = 4;
  bit hold = 0;
  bit enable = 1;

  int errors = 0;
  int dut_credits = 0;
  int commands = 0;
  int initial_left = 0;
  int start_count = 0;
  longint cycle = 0;
  longint due[$];

  initial begin
    dp_cmd_credit = 1'b0;
  end

  // Keep the return list sorted by due cycle
  function automatic void schedule(longint when);
    int i = 0;
    while (i < due.size() && due[i] <= when) begin
      i++;
    end
    due.insert(i, when);
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dp_cmd_credit <= 1'b0;
      due.delete();
      dut_credits = 0;
      initial_left = initial_credits;
      start_count = start_delay;
    end else begin
      cycle++;
      dp_cmd_credit <= 1'b0;

      // Count commands against credits
      if (enable && dp_cmd_valid) begin
        commands++;
        if (dut_credits <= 0) begin
          errors++;
          $display("ERROR partition cycle %0d: command sent without a command credit", cycle);
        end else begin
          dut_credits--;
        end
        schedule(cycle + $urandom_range(delay_max, delay_min));
      end

      // Return one credit per cycle
      if (enable && !hold) begin
        if (start_count > 0) begin
          start_count--;
        end else if (initial_left > 0) begin
          initial_left--;
          dut_credits++;
          dp_cmd_credit <= 1'b1;
        end else if (due.size() > 0 && due[0] <= cycle) begin
          void'(due.pop_front());
          dut_credits++;
          dp_cmd_credit <= 1'b1;
        end
      end
      if (dut_credits > l2_pkg::CREDIT_MAX) begin
        errors++;
        $display("ERROR partition cycle %0d: slice holds %0d credits", cycle, dut_credits);
      end
    end
  end

endmodule
