# Capture constraints of the scan enable test case, in ps

create_clock -name test_clk -period 4000 [get_ports test_clk]
set_clock_uncertainty -setup 120 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Hold the scan enable low, as the capture mode does
set_case_analysis 0 [get_ports test_se]

# Let test_se change no earlier than 150 ps after the edge, behind the group clock gates' delay, so that only
# the planted pins fail
set_input_delay -clock test_clk -max 1600 [get_ports {test_se test_si[*]}]
set_input_delay -clock test_clk -min 150 [get_ports {test_se test_si[*]}]
set_output_delay -clock test_clk -max 1600 [get_ports {test_so[*]}]
set_output_delay -clock test_clk -min 0 [get_ports {test_so[*]}]
