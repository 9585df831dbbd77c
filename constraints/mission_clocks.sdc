# Ainslie-L2 clocks of the functional and MBIST modes

# Core clock
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Test clock, which runs the wrapper in every mode
create_clock -name test_clk -period 4000 [get_ports test_clk]
set_clock_uncertainty -setup 120 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]
