# Ainslie-L2 last pass of the ECO: apply the slew pass's flavor swaps to the routed database
#
# Each line of the swap list is "instance master". The flavors share one footprint and pin shapes, so the wires stay
# as routed; the pass writes the database, DEF, netlist and the extraction of the swapped design.

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_db $::env(ECO_IN)
set db [ord::get_db]
set block [ord::get_db_block]

set count 0
set list [open $::env(SLEW_SWAPS)]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 2} {
    puts "eco swap: FAIL unparsed line: $line"
    exit 1
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    puts "eco swap: FAIL no instance $name or master $master_name"
    exit 1
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    puts "eco swap: FAIL $master_name is not the footprint of [$old getName]"
    exit 1
  }
  if {![$inst swapMaster $master]} {
    puts "eco swap: FAIL $name could not take $master_name"
    exit 1
  }
  puts "eco swap: $name [$old getName] -> $master_name"
  incr count
}
close $list
puts "eco swap: $count cells swapped"

write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def
write_verilog -remove_cells [list TAPCELL* FILLER* DECAP*] $::env(ECO_OUT).v
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_OUT).spef
