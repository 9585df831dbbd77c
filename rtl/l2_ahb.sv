// AHB-Lite register slave

module l2_ahb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        bus_req,
  output logic [9:0]  bus_word,
  output logic        bus_write,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        bus_error
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_DATA,
    SEND,
    WAIT,
    CUT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;
  state_t state_next;

  logic ack_sync;
  logic transfer;
  logic accept;
  logic global_map;
  logic tenant_map;
  logic read_only;
  logic decode_error;
  logic in_flight;

  // bring the acknowledge into the fabric clock
  l2_sync u_ack_sync (
    .clk      (clk),
    .data_in  (bus_ack),
    .data_out (ack_sync)
  );

  // decode the address phase from the boundary cells, unregistered, so that the first
  // data-phase cycle already carries the wait state or the first ERROR cycle
  assign transfer = hsel && htrans[1] && hready;
  assign accept = transfer && (state == IDLE || state == ERROR_SECOND);
  // global words 0 to 5 are mapped; CONTROL (4) and TENANT_HOLD (5) are writable
  assign global_map = (haddr[11:5] == 7'h00) && (haddr[4:2] <= 3'd5);
  assign tenant_map = (haddr[11:8] == 4'h1);
  assign read_only = global_map ? (haddr[4:2] < 3'd4) : (haddr[4:2] >= 3'd5);
  assign decode_error = (hsize != 3'd2)
                     || (haddr[1:0] != 2'd0)
                     || !(global_map || tenant_map)
                     || (hwrite && read_only);

  assign in_flight = (state == WRITE_DATA) || (state == SEND) || (state == WAIT);

  // next state
  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_SECOND: begin
        if (!accept) begin
          state_next = IDLE;
        end else if (decode_error || !core_rst_n) begin
          state_next = ERROR_FIRST;
        end else if (hwrite) begin
          state_next = WRITE_DATA;
        end else if (ack_sync) begin
          state_next = SEND;
        end else begin
          state_next = WAIT;
        end
      end
      WRITE_DATA: begin
        state_next = ack_sync ? SEND : WAIT;
      end
      SEND: begin
        if (!ack_sync) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (ack_sync) begin
          state_next = bus_error ? ERROR_FIRST : IDLE;
        end
      end
      CUT: begin
        if (!ack_sync) begin
          state_next = ERROR_FIRST;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase

    // A core reset cuts the access. Wait for the core half to go idle, then end with ERROR.
    if (in_flight && !core_rst_n) begin
      state_next = CUT;
    end
  end

  // state and response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      state <= state_next;
      hreadyout <= (state_next == IDLE) || (state_next == ERROR_SECOND);
      hresp <= (state_next == ERROR_FIRST) || (state_next == ERROR_SECOND);
    end
  end

  // Request to the core half, cleared by either reset. Address and data stay stable while it is high.
  always_ff @(posedge clk) begin
    if (!rst_n || !core_rst_n) begin
      bus_req <= 1'b0;
    end else begin
      bus_req <= (state_next == WAIT);
    end
  end

  // Hold the address phase, and keep it through a fabric reset, which the core half sees two core
  // edges late and during which it may still capture an access.
  always_ff @(posedge clk) begin
    if (accept && rst_n) begin
      bus_word <= haddr[11:2];
      bus_write <= hwrite;
    end
  end

  // take write data in the first data-phase cycle
  always_ff @(posedge clk) begin
    if (state == WRITE_DATA) begin
      bus_wdata <= hwdata;
    end
  end

  // read data from the acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else if (state == WAIT && ack_sync && core_rst_n && !bus_error && !bus_write) begin
      hrdata <= bus_rdata;
    end
  end

endmodule
