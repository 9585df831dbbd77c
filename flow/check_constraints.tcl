# Ainslie-L2 constraints of one mode on the placed design

set mode $::env(CHECK_MODE)

# Read the views and the placed design
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_STD_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_def $::env(PLACED_DEF)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Read the mode's constraints and refuse any warning, such as a name that matches nothing
puts "constraints: reading constraints/$mode.sdc"
utl::redirectStringBegin
set failed [catch {read_sdc constraints/$mode.sdc} message]
set text [utl::redirectStringEnd]
puts $text
if {$failed} {
  error "constraints: $mode.sdc stopped: $message"
}
if {[regexp -line {^.*(WARNING|Warning|ERROR|Error).*$} $text line]} {
  error "constraints: $mode.sdc gave a warning, which counts as an error: $line"
}

# Refuse gaps: unconstrained endpoints, unclocked registers, missing port delays, loops
utl::redirectStringBegin
check_setup -verbose
set gaps [utl::redirectStringEnd]
puts $gaps
if {[string trim $gaps] ne ""} {
  error "constraints: check_setup found gaps in mode $mode"
}

# Report placed timing at the slow corner
estimate_parasitics -placement
puts "constraints: mode $mode passed; placed timing at SS follows"
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end
