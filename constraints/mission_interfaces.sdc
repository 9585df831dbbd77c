# Ainslie-L2 ports and crossings of the functional and MBIST modes

set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival fabric_clk]
set test_edge [at_mean_arrival test_clk]

# South: crossbar
set south_inputs [get_ports {xbar_req_valid xbar_req_data[*]}]
set_input_delay {*}$core_edge -max 640 $south_inputs
set_input_delay {*}$core_edge -min 0 $south_inputs
set_output_delay {*}$core_edge -max 640 [get_ports xbar_req_ready]
set_output_delay {*}$core_edge -min 0 [get_ports xbar_req_ready]

# North: data partition
set_input_delay {*}$core_edge -max 470 [get_ports dp_cmd_credit]
set_input_delay {*}$core_edge -min 0 [get_ports dp_cmd_credit]
set north_outputs [get_ports {dp_cmd_valid dp_cmd_data[*]}]
set_output_delay {*}$core_edge -max 470 $north_outputs
set_output_delay {*}$core_edge -min 0 $north_outputs

# East: memory side
set east_inputs [get_ports {mem_req_credit mem_fill_valid mem_fill_data[*]}]
set east_outputs [get_ports {mem_req_valid mem_req_data[*] mem_fill_credit}]
set_input_delay {*}$core_edge -max 590 $east_inputs
set_input_delay {*}$core_edge -min 0 $east_inputs
set_output_delay {*}$core_edge -max 590 $east_outputs
set_output_delay {*}$core_edge -min 0 $east_outputs

# West: AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_edge -max 900 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 900 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# West: test ports and the test reset
set test_inputs [get_ports {test_rst_n test_mode test_se test_si[*] test_wsi test_selectwir test_shiftwr test_capturewr test_updatewr}]
set test_outputs [get_ports {test_so[*] test_wso test_phase[*]}]
set_input_delay {*}$test_edge -max 1600 $test_inputs
set_input_delay {*}$test_edge -min 0 $test_inputs
set_output_delay {*}$test_edge -max 1600 $test_outputs
set_output_delay {*}$test_edge -min 0 $test_outputs

# Core and fabric resets
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_edge 0 [get_ports fabric_rst_n]

# Core and fabric resets assert asynchronously and release through their own domain's reset synchronizers: bound the pin-to-synchronizer delay by the core period and leave hold to the synchronizer
set_max_delay 1176 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}] -to [get_cells {u_core_reset_sync.reset_stage* u_fabric_reset_sync.reset_stage*}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}] -to [get_cells {u_core_reset_sync.reset_stage* u_fabric_reset_sync.reset_stage*}]

# Each reset also reaches the other half of the register handshake as data, through a two-stage synchronizer on that half's
# clock, so that its assertion is sampled there like any crossing: bound the pin to the first stage by the core period, the
# faster clock, and leave hold to the synchronizer
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells u_core_reset_fabric_sync.sync_stage1*]
set_max_delay 1176 -ignore_clock_latency -from [get_ports fabric_rst_n] -to [get_cells u_fabric_reset_core_sync.sync_stage1*]
set_false_path -hold -from [get_ports core_rst_n] -to [get_cells u_core_reset_fabric_sync.sync_stage1*]
set_false_path -hold -from [get_ports fabric_rst_n] -to [get_cells u_fabric_reset_core_sync.sync_stage1*]

# Core and fabric clocks are asynchronous: bound each crossing by the core period, the faster clock, and leave hold to the synchronizers
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Core and test clocks are asynchronous: bound each crossing by the core period and leave hold to the synchronizers
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks test_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks test_clk]
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks core_clk]

# Fabric and test clocks are asynchronous: bound each crossing by the fabric period and leave hold to the synchronizers
set_max_delay 2000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks test_clk]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks test_clk]
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks fabric_clk]

# Scan outputs show the last register of each chain, which the tester samples only in shift. In these modes bound each path
# from a core or fabric register to them by one test period, which still holds the 1.6 ns output budget of the test port.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks {core_clk fabric_clk}] -to [get_ports {test_so[*]}]

# Scan inputs reach only the SI of each chain's first register, which takes them only in shift. In these modes bound
# each path from them by one test period, which still holds the 1.6 ns input budget of the test port.
set_max_delay 4000 -ignore_clock_latency -from [get_ports {test_si[*]}] -to [get_clocks {core_clk fabric_clk}]

# Functional inputs reach the input boundary cells' shift stages, which take a pin only under a boundary-register
# instruction (WS_EXTEST, WS_PRELOAD, WS_INTEST), whose capture mode times the pin against test_clk. Here the instruction
# is held at WS_BYPASS or WS_MBIST and the shift stages hold, but synthesis folds the capture enable into each stage's
# D mux, so the case analysis does not cut the pin's path, and the crossing bounds above would count the input budget and
# the mean clock arrival of the reference register against it (640 ps and 373 ps of 1,176 ps for a crossbar input).
# Bound each such path by one test period, as for the scan inputs; the bench asserts that the stages hold.
set functional_inputs [get_ports {xbar_req_valid xbar_req_data[*] dp_cmd_credit mem_req_credit mem_fill_valid mem_fill_data[*]
  ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_max_delay 4000 -ignore_clock_latency -from $functional_inputs -to [get_pins {u_wrapper.u_boundary_in.shift_stage*/D}]
