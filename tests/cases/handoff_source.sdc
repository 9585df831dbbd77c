# Ainslie-L2 core clock with port budgets from the sign-off procedures

current_design ainslie_l2
create_clock -name core_clk -period 1176.0000 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]
source /opt/signoff/sdc.tcl
set_input_delay 640.0000 {*}[at_mean_arrival core_clk] -max [get_ports {xbar_req_valid}]
