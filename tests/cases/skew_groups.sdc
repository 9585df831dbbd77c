# Capture clock of the skew test case, in ps

create_clock -name test_clk -period 4000 [get_ports test_clk]
set_input_delay -clock test_clk 1600 [get_ports {d[*]}]
set_output_delay -clock test_clk 1600 [get_ports {q[*]}]
