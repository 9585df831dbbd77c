// Ainslie-L2 top with two boundary cells swapped

module ainslie_l2
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        test_clk,
  input  logic        test_rst_n,
  input  logic        xbar_req_valid,
  input  logic [63:0] xbar_req_data,
  output logic        xbar_req_ready,
  output logic        dp_cmd_valid,
  output logic [47:0] dp_cmd_data,
  input  logic        dp_cmd_credit,
  output logic        mem_req_valid,
  output logic [63:0] mem_req_data,
  input  logic        mem_req_credit,
  input  logic        mem_fill_valid,
  input  logic [15:0] mem_fill_data,
  output logic        mem_fill_credit,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        test_mode,
  input  logic        test_se,
  input  logic [15:0] test_si,
  output logic [15:0] test_so,
  input  logic        test_wsi,
  output logic        test_wso,
  input  logic        test_selectwir,
  input  logic        test_shiftwr,
  input  logic        test_capturewr,
  input  logic        test_updatewr,
  output logic [1:0]  test_phase
);

  localparam int INPUT_CELLS = 136;
  localparam int OUTPUT_CELLS = 150;

  logic [INPUT_CELLS-1:0]  input_pin;
  logic [OUTPUT_CELLS-1:0] output_pin;

  // dp_cmd_credit and mem_req_credit trade places against the final netlist
  assign input_pin = {
    ahb_hready,
    ahb_hwdata,
    ahb_hsize,
    ahb_hwrite,
    ahb_htrans,
    ahb_haddr,
    ahb_hsel,
    mem_fill_data,
    mem_fill_valid,
    dp_cmd_credit,
    mem_req_credit,
    xbar_req_data,
    xbar_req_valid
  };

  assign {
    ahb_hrdata,
    ahb_hresp,
    ahb_hreadyout,
    mem_fill_credit,
    mem_req_data,
    mem_req_valid,
    dp_cmd_data,
    dp_cmd_valid,
    xbar_req_ready
  } = output_pin;

endmodule
