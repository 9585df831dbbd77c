# Ainslie-L2 scan capture mode

source constraints/shared.sdc
source constraints/scan_clocks.sdc

# Hold the test controls in capture, where every group gate opens on the same test clock edge
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports test_se]

# Hold the core and fabric clock ports low, because the tester stops them in scan modes and the group clock muxes select the test clock
set_case_analysis 0 [get_ports {core_clk fabric_clk}]

# Hold the wrapper at WP_INTEST, so the boundary cells capture with the core
l2_case_instruction 4

source constraints/scan_interfaces.sdc

# Scan chain ports, on the test clock like every port in capture
set chain_inputs [get_ports {test_si[*]}]
set chain_outputs [get_ports {test_so[*]}]
set_input_delay {*}$test_edge -max 1600 $chain_inputs
set_input_delay {*}$test_edge -min 0 $chain_inputs
set_output_delay {*}$test_edge -max 1600 $chain_outputs
set_output_delay {*}$test_edge -min 0 $chain_outputs
