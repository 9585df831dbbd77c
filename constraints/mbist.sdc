# Ainslie-L2 MBIST mode

source constraints/shared.sdc
source constraints/mission_clocks.sdc

# Hold the test controls in mission mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_se]

# Hold the wrapper at WS_MBIST, so the MBIST controller owns the macros while the core clock runs
l2_case_instruction 5

source constraints/mission_interfaces.sdc
