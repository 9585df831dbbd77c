// March C- sequencer

module l2_mbist_march #(
  parameter int ADDR_BITS = 8,
  parameter int DRAIN_CYCLES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic                 enable,
  output logic                 read,
  output logic                 write,
  output logic [ADDR_BITS-1:0] addr,
  output logic                 write_bit,
  output logic                 compare,
  output logic                 expect_bit,
  output logic                 done
);

  // elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [ADDR_BITS-1:0] TOP = '1;

  logic                 running;
  logic                 draining;
  logic [2:0]           element;
  logic [ADDR_BITS-1:0] address;
  logic                 second_op;
  logic [2:0]           drain_count;
  logic                 read_expect;

  logic                 has_read;
  logic                 has_write;
  logic                 down;
  logic                 element_read_bit;
  logic                 element_write_bit;
  logic                 issue_read;
  logic                 last_address;
  logic                 next_down;

  // decode the current element
  assign has_read = (element != 3'd0);
  assign has_write = (element != LAST_ELEMENT);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign element_read_bit = (element == 3'd2) || (element == 3'd4);
  assign element_write_bit = (element == 3'd1) || (element == 3'd3);
  assign next_down = (element == 3'd2) || (element == 3'd3);
  assign issue_read = has_read && !second_op;
  assign last_address = down ? (address == '0) : (address == TOP);

  // step through the elements
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      running <= 1'b0;
      draining <= 1'b0;
      element <= 3'd0;
      address <= '0;
      second_op <= 1'b0;
      drain_count <= 3'd0;
      done <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      draining <= 1'b0;
      element <= 3'd0;
      address <= '0;
      second_op <= 1'b0;
      drain_count <= 3'd0;
      done <= 1'b0;
    end else if (running && !draining) begin
      if (issue_read && has_write) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (!last_address) begin
          address <= down ? address - 1'b1 : address + 1'b1;
        end else if (element == LAST_ELEMENT) begin
          draining <= 1'b1;
        end else begin
          element <= element + 3'd1;
          address <= next_down ? TOP : '0;
        end
      end
    end else if (draining) begin
      drain_count <= drain_count + 3'd1;
      if (drain_count == 3'(DRAIN_CYCLES - 1)) begin
        running <= 1'b0;
        draining <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // register the operation on the macro bus
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      read <= 1'b0;
      write <= 1'b0;
      read_expect <= 1'b0;
    end else begin
      read <= running && !draining && !start && issue_read;
      write <= running && !draining && !start && !issue_read;
      read_expect <= element_read_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      addr <= '0;
      write_bit <= 1'b0;
    end else begin
      addr <= address;
      write_bit <= element_write_bit;
    end
  end

  // compare one cycle after each read
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      compare <= 1'b0;
      expect_bit <= 1'b0;
    end else begin
      compare <= read;
      expect_bit <= read_expect;
    end
  end

  // A single-port macro can't take both, and a two-port one must not see them on one address.
  assert property (@(posedge clk) disable iff (!rst_n) !(read && write));

endmodule
