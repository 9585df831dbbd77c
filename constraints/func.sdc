# Ainslie-L2 functional mode

source constraints/shared.sdc
source constraints/mission_clocks.sdc

# Hold the test controls in mission mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_se]

# Hold the wrapper at WS_BYPASS, the instruction after reset, so boundary cells pass functional data
l2_case_instruction 0

source constraints/mission_interfaces.sdc
