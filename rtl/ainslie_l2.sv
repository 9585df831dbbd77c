// Ainslie-L2 slice top

module ainslie_l2
  import l2_pkg::*;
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

  // clocks
  logic [SCAN_GROUPS-1:0] shift_clk;
  logic [SCAN_GROUPS-1:0] core_clk_group;
  logic                   fabric_clk_group;

  // resets, each synchronized into its own clock
  logic core_reset_n;
  logic fabric_reset_n;
  logic test_reset_n;
  logic core_reset_fabric_n;
  logic fabric_reset_core_n;

  // boundary, pin and unit side
  logic [INPUT_CELLS-1:0]  input_pin;
  logic [INPUT_CELLS-1:0]  input_unit;
  logic [OUTPUT_CELLS-1:0] output_unit;
  logic [OUTPUT_CELLS-1:0] output_pin;

  // unit side of the functional inputs
  logic        unit_xbar_req_valid;
  logic [63:0] unit_xbar_req_data;
  logic        unit_dp_cmd_credit;
  logic        unit_mem_req_credit;
  logic        unit_mem_fill_valid;
  logic [15:0] unit_mem_fill_data;
  logic        unit_ahb_hsel;
  logic [11:0] unit_ahb_haddr;
  logic [1:0]  unit_ahb_htrans;
  logic        unit_ahb_hwrite;
  logic [2:0]  unit_ahb_hsize;
  logic [31:0] unit_ahb_hwdata;
  logic        unit_ahb_hready;

  // unit side of the functional outputs
  logic        unit_xbar_req_ready;
  logic        unit_dp_cmd_valid;
  logic [47:0] unit_dp_cmd_data;
  logic        unit_mem_req_valid;
  logic [63:0] unit_mem_req_data;
  logic        unit_mem_fill_credit;
  logic        unit_ahb_hreadyout;
  logic        unit_ahb_hresp;
  logic [31:0] unit_ahb_hrdata;

  // register handshake
  logic        bus_req;
  logic [9:0]  bus_word;
  logic        bus_write;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic        bus_error;

  // tenant configuration, status and events
  logic [63:0] fill_rate;
  logic [63:0] fill_burst;
  logic [63:0] wb_rate;
  logic [63:0] wb_burst;
  logic [39:0] way_quota;
  logic [47:0] mshr_reserve;
  logic [31:0] mem_class;
  logic [7:0]  tenant_hold;
  logic        init_done;
  logic [5:0]  mshrs_in_use;
  logic [4:0]  queued_in_use;
  logic [3:0]  replay_in_use;
  logic        admission_refused;
  logic        hit_event;
  logic        miss_event;
  logic        merge_event;
  logic [2:0]  event_tenant;
  logic        fill_check_error;

  // memory BIST
  logic       mbist_select;
  logic       mbist_start;
  logic [9:0] mbist_done;
  logic       bist_active;
  logic       bist_clear;
  logic       tag_bist_read;
  logic       tag_bist_write;
  logic [7:0] tag_bist_addr;
  logic       tag_bist_wbit;
  logic       tag_bist_compare;
  logic       tag_bist_ebit;
  logic       victim_bist_read;
  logic       victim_bist_write;
  logic [6:0] victim_bist_addr;
  logic       victim_bist_wbit;
  logic       victim_bist_compare;
  logic       victim_bist_ebit;
  logic       target_bist_read;
  logic       target_bist_write;
  logic [5:0] target_bist_addr;
  logic       target_bist_wbit;
  logic       target_bist_compare;
  logic       target_bist_ebit;
  logic [9:0] bist_fail;

  // phase counter and group clock gates
  l2_test_clocks u_test_clocks (
    .test_clk   (test_clk),
    .rst_n      (test_reset_n),
    .test_mode  (test_mode),
    .test_se    (test_se),
    .shift_clk  (shift_clk),
    .test_phase (test_phase)
  );

  // select each group's clock
  l2_clock_mux u_core_clock_mux_0 (
    .clk_functional (core_clk),
    .clk_test       (shift_clk[0]),
    .test_mode      (test_mode),
    .clk            (core_clk_group[0])
  );

  l2_clock_mux u_core_clock_mux_1 (
    .clk_functional (core_clk),
    .clk_test       (shift_clk[1]),
    .test_mode      (test_mode),
    .clk            (core_clk_group[1])
  );

  l2_clock_mux u_core_clock_mux_2 (
    .clk_functional (core_clk),
    .clk_test       (shift_clk[2]),
    .test_mode      (test_mode),
    .clk            (core_clk_group[2])
  );

  l2_clock_mux u_core_clock_mux_3 (
    .clk_functional (core_clk),
    .clk_test       (shift_clk[3]),
    .test_mode      (test_mode),
    .clk            (core_clk_group[3])
  );

  l2_clock_mux u_fabric_clock_mux (
    .clk_functional (fabric_clk),
    .clk_test       (shift_clk[GROUP_AHB]),
    .test_mode      (test_mode),
    .clk            (fabric_clk_group)
  );

  // synchronize each reset into its own domain
  l2_reset_sync u_core_reset_sync (
    .clk         (core_clk_group[GROUP_REGISTERS]),
    .rst_async_n (core_rst_n),
    .rst_n       (core_reset_n)
  );

  l2_reset_sync u_fabric_reset_sync (
    .clk         (fabric_clk_group),
    .rst_async_n (fabric_rst_n),
    .rst_n       (fabric_reset_n)
  );

  l2_reset_sync u_test_reset_sync (
    .clk         (test_clk),
    .rst_async_n (test_rst_n),
    .rst_n       (test_reset_n)
  );

  // The other half of the register handshake takes each reset as data, so the assertion is
  // synchronized there as well as the release.
  l2_sync u_core_reset_fabric_sync (
    .clk      (fabric_clk_group),
    .data_in  (core_rst_n),
    .data_out (core_reset_fabric_n)
  );

  l2_sync u_fabric_reset_core_sync (
    .clk      (core_clk_group[GROUP_REGISTERS]),
    .data_in  (fabric_rst_n),
    .data_out (fabric_reset_core_n)
  );

  // order the boundary cells from test_wsi: inputs, then outputs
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
    mem_req_credit,
    dp_cmd_credit,
    xbar_req_data,
    xbar_req_valid
  };

  assign {
    unit_ahb_hready,
    unit_ahb_hwdata,
    unit_ahb_hsize,
    unit_ahb_hwrite,
    unit_ahb_htrans,
    unit_ahb_haddr,
    unit_ahb_hsel,
    unit_mem_fill_data,
    unit_mem_fill_valid,
    unit_mem_req_credit,
    unit_dp_cmd_credit,
    unit_xbar_req_data,
    unit_xbar_req_valid
  } = input_unit;

  assign output_unit = {
    unit_ahb_hrdata,
    unit_ahb_hresp,
    unit_ahb_hreadyout,
    unit_mem_fill_credit,
    unit_mem_req_data,
    unit_mem_req_valid,
    unit_dp_cmd_data,
    unit_dp_cmd_valid,
    unit_xbar_req_ready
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

  // IEEE 1500 wrapper
  l2_wrapper #(
    .INPUT_CELLS  (INPUT_CELLS),
    .OUTPUT_CELLS (OUTPUT_CELLS)
  ) u_wrapper (
    .test_clk       (test_clk),
    .test_rst_n     (test_rst_n),
    .rst_n          (test_reset_n),
    .test_wsi       (test_wsi),
    .test_wso       (test_wso),
    .test_selectwir (test_selectwir),
    .test_shiftwr   (test_shiftwr),
    .test_capturewr (test_capturewr),
    .test_updatewr  (test_updatewr),
    .input_pin      (input_pin),
    .input_unit     (input_unit),
    .output_unit    (output_unit),
    .output_pin     (output_pin),
    .mbist_select   (mbist_select),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (bist_fail)
  );

  // lookup and miss-control pipeline
  l2_core u_core (
    .clk_group           (core_clk_group),
    .rst_n               (core_reset_n),
    .test_se             (test_se),
    .xbar_req_valid      (unit_xbar_req_valid),
    .xbar_req_data       (unit_xbar_req_data),
    .xbar_req_ready      (unit_xbar_req_ready),
    .dp_cmd_valid        (unit_dp_cmd_valid),
    .dp_cmd_data         (unit_dp_cmd_data),
    .dp_cmd_credit       (unit_dp_cmd_credit),
    .mem_req_valid       (unit_mem_req_valid),
    .mem_req_data        (unit_mem_req_data),
    .mem_fill_credit     (unit_mem_fill_credit),
    .mem_req_credit      (unit_mem_req_credit),
    .mem_fill_valid      (unit_mem_fill_valid),
    .mem_fill_data       (unit_mem_fill_data),
    .fill_rate           (fill_rate),
    .fill_burst          (fill_burst),
    .wb_rate             (wb_rate),
    .wb_burst            (wb_burst),
    .way_quota           (way_quota),
    .mshr_reserve        (mshr_reserve),
    .mem_class           (mem_class),
    .tenant_hold         (tenant_hold),
    .init_done           (init_done),
    .mshrs_in_use        (mshrs_in_use),
    .queued_in_use       (queued_in_use),
    .replay_in_use       (replay_in_use),
    .admission_refused   (admission_refused),
    .hit_event           (hit_event),
    .miss_event          (miss_event),
    .merge_event         (merge_event),
    .event_tenant        (event_tenant),
    .fill_check_error    (fill_check_error),
    .bist_active         (bist_active),
    .bist_clear          (bist_clear),
    .tag_bist_read       (tag_bist_read),
    .tag_bist_write      (tag_bist_write),
    .tag_bist_addr       (tag_bist_addr),
    .tag_bist_wbit       (tag_bist_wbit),
    .tag_bist_compare    (tag_bist_compare),
    .tag_bist_ebit       (tag_bist_ebit),
    .victim_bist_read    (victim_bist_read),
    .victim_bist_write   (victim_bist_write),
    .victim_bist_addr    (victim_bist_addr),
    .victim_bist_wbit    (victim_bist_wbit),
    .victim_bist_compare (victim_bist_compare),
    .victim_bist_ebit    (victim_bist_ebit),
    .target_bist_read    (target_bist_read),
    .target_bist_write   (target_bist_write),
    .target_bist_addr    (target_bist_addr),
    .target_bist_wbit    (target_bist_wbit),
    .target_bist_compare (target_bist_compare),
    .target_bist_ebit    (target_bist_ebit),
    .bist_fail           (bist_fail)
  );

  // register file, core half of the handshake
  l2_registers u_registers (
    .clk              (core_clk_group[GROUP_REGISTERS]),
    .rst_n            (core_reset_n),
    .fabric_rst_n     (fabric_reset_core_n),
    .bus_req          (bus_req),
    .bus_word         (bus_word),
    .bus_write        (bus_write),
    .bus_wdata        (bus_wdata),
    .bus_ack          (bus_ack),
    .bus_rdata        (bus_rdata),
    .bus_error        (bus_error),
    .fill_rate        (fill_rate),
    .fill_burst       (fill_burst),
    .wb_rate          (wb_rate),
    .wb_burst         (wb_burst),
    .way_quota        (way_quota),
    .mshr_reserve     (mshr_reserve),
    .mem_class        (mem_class),
    .tenant_hold      (tenant_hold),
    .init_done        (init_done),
    .mshrs_in_use     (mshrs_in_use),
    .queued_in_use    (queued_in_use),
    .replay_in_use    (replay_in_use),
    .admission_refused(admission_refused),
    .hit_event        (hit_event),
    .miss_event       (miss_event),
    .merge_event      (merge_event),
    .event_tenant     (event_tenant),
    .fill_check_error (fill_check_error)
  );

  // AHB-Lite slave, fabric half of the handshake
  l2_ahb u_ahb (
    .clk        (fabric_clk_group),
    .rst_n      (fabric_reset_n),
    .core_rst_n (core_reset_fabric_n),
    .hsel       (unit_ahb_hsel),
    .haddr      (unit_ahb_haddr),
    .htrans     (unit_ahb_htrans),
    .hwrite     (unit_ahb_hwrite),
    .hsize      (unit_ahb_hsize),
    .hwdata     (unit_ahb_hwdata),
    .hready     (unit_ahb_hready),
    .hreadyout  (unit_ahb_hreadyout),
    .hresp      (unit_ahb_hresp),
    .hrdata     (unit_ahb_hrdata),
    .bus_req    (bus_req),
    .bus_word   (bus_word),
    .bus_write  (bus_write),
    .bus_wdata  (bus_wdata),
    .bus_ack    (bus_ack),
    .bus_rdata  (bus_rdata),
    .bus_error  (bus_error)
  );

  // memory BIST controller
  l2_mbist u_mbist (
    .clk                 (core_clk_group[GROUP_MBIST]),
    .rst_n               (core_reset_n),
    .mbist_select        (mbist_select),
    .mbist_start         (mbist_start),
    .mbist_done          (mbist_done),
    .bist_active         (bist_active),
    .bist_clear          (bist_clear),
    .tag_bist_read       (tag_bist_read),
    .tag_bist_write      (tag_bist_write),
    .tag_bist_addr       (tag_bist_addr),
    .tag_bist_wbit       (tag_bist_wbit),
    .tag_bist_compare    (tag_bist_compare),
    .tag_bist_ebit       (tag_bist_ebit),
    .victim_bist_read    (victim_bist_read),
    .victim_bist_write   (victim_bist_write),
    .victim_bist_addr    (victim_bist_addr),
    .victim_bist_wbit    (victim_bist_wbit),
    .victim_bist_compare (victim_bist_compare),
    .victim_bist_ebit    (victim_bist_ebit),
    .target_bist_read    (target_bist_read),
    .target_bist_write   (target_bist_write),
    .target_bist_addr    (target_bist_addr),
    .target_bist_wbit    (target_bist_wbit),
    .target_bist_compare (target_bist_compare),
    .target_bist_ebit    (target_bist_ebit)
  );

  // Hold the scan outputs low. The flow stitches the chains from test_si and connects each
  // chain's last cell to its test_so bit.
  assign test_so = '0;

endmodule
