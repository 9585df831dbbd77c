# Ainslie-L2 capture constraints that hold test_se at the port

# Holding test_se at 0 with test_mode at 1 holds the enable of every group clock gate at 1, so the
# registers behind the gates get no rising edge and their endpoints no check.
current_design ainslie_l2
create_clock -name test_clk -period 4000.0000 [get_ports {test_clk}]
set_propagated_clock [get_clocks {test_clk}]
set_case_analysis 0 [get_ports {core_clk}]
set_case_analysis 0 [get_ports {fabric_clk}]
set_case_analysis 1 [get_ports {test_mode}]
set_case_analysis 0 [get_ports {test_se}]
set_input_delay 1600.0000 -clock [get_clocks {test_clk}] [all_inputs -no_clocks]
set_output_delay 1600.0000 -clock [get_clocks {test_clk}] [all_outputs]
