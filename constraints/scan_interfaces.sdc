# Ainslie-L2 ports of the scan modes

set test_edge [at_mean_arrival test_clk]

# Functional ports, which the tester drives and observes on the test clock
set functional_inputs [get_ports {core_rst_n fabric_rst_n xbar_req_valid xbar_req_data[*] dp_cmd_credit mem_req_credit mem_fill_valid mem_fill_data[*] ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set functional_outputs [get_ports {xbar_req_ready dp_cmd_valid dp_cmd_data[*] mem_req_valid mem_req_data[*] mem_fill_credit ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$test_edge -max 1600 $functional_inputs
set_input_delay {*}$test_edge -min 0 $functional_inputs
set_output_delay {*}$test_edge -max 1600 $functional_outputs
set_output_delay {*}$test_edge -min 0 $functional_outputs

# Wrapper and test controls
set control_inputs [get_ports {test_rst_n test_mode test_se test_wsi test_selectwir test_shiftwr test_capturewr test_updatewr}]
set control_outputs [get_ports {test_wso test_phase[*]}]
set_input_delay {*}$test_edge -max 1600 $control_inputs
set_input_delay {*}$test_edge -min 0 $control_inputs
set_output_delay {*}$test_edge -max 1600 $control_outputs
set_output_delay {*}$test_edge -min 0 $control_outputs
