# Ainslie-L2 metal-only ECO: routing of the changed nets

# Read the scratch design, in which every net but the changed ones is special wiring that the router keeps
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_SCRATCH)
set block [ord::get_db_block]

proc fail {text} {
  puts "eco metal route: FAIL $text"
  exit 1
}

proc violations {report} {
  if {![file exists $report]} {
    fail "no report $report"
  }
  return [file size $report]
}
source $::env(METAL_CHECKS_TCL)

set changed {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend changed [$net getName]
  }
}
puts "eco metal route: [llength $changed] nets to route: [join $changed { }]"

# Route them on the lower layers only
set bottom $::env(METAL_BOTTOM_LAYER)
set top $::env(METAL_TOP_LAYER)
set_routing_layers -signal $bottom-$top -clock $bottom-$top
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(METAL_OUT).drc.rpt

# Check the changed nets for opens and the whole design for violations; a report is empty when none is left
set faults [metal_wiring_faults]
drt::check_drc -output_file $::env(METAL_OUT).check_drc.rpt
puts "eco metal route: $faults wiring faults, route report of [violations $::env(METAL_OUT).drc.rpt] bytes,\
  check report of [violations $::env(METAL_OUT).check_drc.rpt] bytes"
if {$faults != 0} {
  fail "the wiring has $faults faults"
}
if {[violations $::env(METAL_OUT).drc.rpt] != 0 || [violations $::env(METAL_OUT).check_drc.rpt] != 0} {
  fail "violations are left, see $::env(METAL_OUT).drc.rpt and $::env(METAL_OUT).check_drc.rpt"
}
write_def $::env(METAL_OUT).def
