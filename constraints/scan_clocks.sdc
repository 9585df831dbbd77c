# Ainslie-L2 test clock of the scan modes

# Test clock
create_clock -name test_clk -period 4000 [get_ports test_clk]
set_clock_uncertainty -setup 120 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]
