# Ainslie-L2 core clock with a port list built by a proc

current_design ainslie_l2
create_clock -name core_clk -period 1176.0000 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]
proc crossbar_inputs {} {
  return [get_ports {xbar_req_valid xbar_req_data[*]}]
}
set_input_delay 640.0000 -clock [get_clocks {core_clk}] -max [crossbar_inputs]
