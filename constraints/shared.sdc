# Ainslie-L2 shared constraints

source /opt/signoff/sdc.tcl

# Find the four scan group clock gates, in group order
proc l2_group_gate_pins {} {
  set names {}
  foreach pin [get_pins -quiet *u_test_clocks*u_icg/GCLK] {
    lappend names [get_full_name $pin]
  }
  if {[llength $names] != 4} {
    error "expected four scan group clock gates, found [llength $names]: $names"
  }
  return [lsort -dictionary $names]
}

# Set one register bit by case analysis, on Q or, for the kit's QN-only flops, on QN inverted
proc l2_case_register {name value} {
  set registers {}
  foreach cell [get_cells -quiet $name] {
    if {[llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
      lappend registers [get_full_name $cell]
    }
  }
  if {[llength $registers] != 1} {
    error "expected one register $name, found [llength $registers]: $registers"
  }
  set register [lindex $registers 0]
  set q [get_pins -quiet $register/Q]
  if {[llength $q]} {
    set_case_analysis $value $q
  } else {
    set_case_analysis [expr {1 - $value}] [get_pins $register/QN]
  }
}

# Hold the wrapper instruction register and its MBIST decode at one instruction
proc l2_case_instruction {code} {
  for {set bit 0} {$bit < 3} {incr bit} {
    l2_case_register "u_wrapper.wir_update\[$bit\]*" [expr {($code >> $bit) & 1}]
  }
  l2_case_register u_wrapper.mbist_select_stage* [expr {$code == 5}]
}

# Drive every input and load every output
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derate cells and nets by 5% each way
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10%, because their Liberty has a typical view only
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
