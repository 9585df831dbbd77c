# Ainslie-L2 scan shift mode

source constraints/shared.sdc
source constraints/scan_clocks.sdc

# Shift clocks on the group clock gates: each passes one test clock pulse in four, group g one test period after group g-1
set group 0
foreach pin [l2_group_gate_pins] {
  set rise [expr {1 + 2 * $group}]
  create_generated_clock -name shift_clk$group -source [get_ports test_clk] -edges [list $rise [expr {$rise + 1}] [expr {$rise + 8}]] [get_pins $pin]
  set_clock_uncertainty -setup 480 [get_clocks shift_clk$group]
  set_clock_uncertainty -hold 8 [get_clocks shift_clk$group]
  incr group
}

# Hold the test controls in shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports test_se]

# Hold the core and fabric clock ports low, because the tester stops them in scan modes and the group clock muxes select the test clock
set_case_analysis 0 [get_ports {core_clk fabric_clk}]

# Hold the wrapper at WP_INTEST, so the boundary cells shift with the core chains
l2_case_instruction 4

# Find the registers whose SE pin the constants above hold at 1
set l2_shift_held {}
foreach register [all_registers -cells] {
  set select [get_pins -quiet [get_full_name $register]/SE]
  set data [get_pins -quiet [get_full_name $register]/D]
  if {[llength $select] && [llength $data] && [sta::pin_sim_logic_value $select] eq "1"} {
    lappend l2_shift_held $data
  }
}

# Hold the functional D pins of those registers at 0. With SE at 1 every scan cell of the kit stores SI and
# not D (make check-scan-select proves it from the Liberty functions), so D paths store nothing in shift.
# Held constant, they leave the timer with only the chains, which makes each search about three times faster.
set_case_analysis 0 $l2_shift_held

source constraints/scan_interfaces.sdc

# Scan chains 4g to 4g+3 of group g, on that group's shift clock
for {set group 0} {$group < 4} {incr group} {
  set chain_edge [at_mean_arrival shift_clk$group]
  set first [expr {4 * $group}]
  set chain_inputs [get_ports [lmap chain [list 0 1 2 3] { format "test_si\[%d\]" [expr {$first + $chain}] }]]
  set chain_outputs [get_ports [lmap chain [list 0 1 2 3] { format "test_so\[%d\]" [expr {$first + $chain}] }]]
  set_input_delay {*}$chain_edge -max 1600 $chain_inputs
  set_input_delay {*}$chain_edge -min 0 $chain_inputs
  set_output_delay {*}$chain_edge -max 1600 $chain_outputs
  set_output_delay {*}$chain_edge -min 0 $chain_outputs
}
