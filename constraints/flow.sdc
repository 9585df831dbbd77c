# Ainslie-L2 layout constraints

source constraints/shared.sdc
source constraints/mission_clocks.sdc

# Hold the test mode low, so every group clock mux selects its functional clock
set_case_analysis 0 [get_ports test_mode]

# Hold the wrapper at WS_BYPASS, the instruction after reset
l2_case_instruction 0

source constraints/mission_interfaces.sdc

# Time the scan enable from the core clock here, where every sign-off mode holds it by case analysis. Left free,
# it keeps the scan paths from each QN to the next SI timed on the functional clocks, so that they get hold repair.
# It is static within a mode, so a zero delay only keeps its own tree short.
set_input_delay {*}$core_edge -max 0 [get_ports test_se]
set_input_delay {*}$core_edge -min 0 [get_ports test_se]

# Time the scan inputs from the core clock as well, for the same reason. Shift mode holds them to the 1.6 ns budget
# of its 16 ns shift clocks; the early arrival here is the same as there.
set_input_delay {*}$core_edge -max 0 [get_ports {test_si[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {test_si[*]}]
