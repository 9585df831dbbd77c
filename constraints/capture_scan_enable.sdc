# Ainslie-L2 scan capture mode with the scan enable timed

source constraints/capture.sdc

# The tester may raise test_se as soon as the published minimum input delay after the capture edge, and the shift
# phase counter and the group clock gate enables take it at that edge, so their hold must hold against it. Hold the
# scan cells' enable pins at capture's value in its place and free the port, which times test_se into the rest. The
# flow repairs hold in this mode; the sign-off's capture mode holds the port.
set_case_analysis 0 [get_pins -hierarchical */SE]
unset_case_analysis [get_ports test_se]
