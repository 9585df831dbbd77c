// Crossbar ingress and skid buffer

module l2_ingress
  import l2_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accept_enable,
  input  logic        xbar_req_valid,
  input  logic [63:0] xbar_req_data,
  output logic        xbar_req_ready,
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        pop
);

  logic        ready;
  logic        input_valid;
  logic [63:0] input_data;
  logic [63:0] skid_data [SKID_ENTRIES];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  occupancy;
  logic [2:0]  occupancy_next;

  // register the request behind its boundary cell
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= xbar_req_valid && ready;
    end
  end

  always_ff @(posedge clk) begin
    if (xbar_req_valid && ready) begin
      input_data <= xbar_req_data;
    end
  end

  // push into the skid buffer
  always_ff @(posedge clk) begin
    if (input_valid) begin
      skid_data[write_pointer] <= input_data;
    end
  end

  assign occupancy_next = occupancy + {2'b00, input_valid} - {2'b00, pop};

  // keep two entries free for the request in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      ready <= 1'b0;
    end else begin
      if (input_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      occupancy <= occupancy_next;
      ready <= accept_enable && occupancy_next <= 3'd2;
    end
  end

  assign xbar_req_ready = ready;
  assign head_valid = occupancy != 3'd0;
  assign head_data = skid_data[read_pointer];

  // check skid bounds
  skid_pop_when_valid: assert property (@(posedge clk) disable iff (!rst_n)
    !(pop && occupancy == 3'd0));

  skid_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    !(input_valid && !pop && occupancy == 3'd4));

endmodule
