# Ainslie-L2 scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

source [file join [file dirname [info script]] scan_groups.tcl]

set gates [scan_group_gates $block]

# Sort the flops into scan groups
set scan_enable [[$block findBTerm test_se] getNet]
set swaps {}
set count(-1) 0
foreach group {0 1 2 3} {
  set count($group) 0
}
set unswappable 0
set asynchronous 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    continue
  }
  set group [scan_group_of $clock_pin $gates]
  incr count($group)
  if {$group < 0} {
    continue
  }
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge drive flavor]} {
    lappend swaps [list [$inst getName] SDF${edge}x${drive}_ASAP7_75t_$flavor]
  } elseif {[$inst findITerm SETN] ne "NULL" || [$inst findITerm RESETN] ne "NULL"} {
    # No kit scan flop has an asynchronous set or clear, so the reset synchronizers stay outside the chains
    puts "scan swap: [$inst getName] ([$master getName]) keeps its asynchronous reset and stays off the chains"
    incr asynchronous
  } else {
    puts "scan swap: [$inst getName] ([$master getName]) has no scan twin"
    incr unswappable
  }
}

# Swap each flop for its twin under the same name, enable on test_se; SI takes the flop's own QN until the chains are stitched
foreach swap $swaps {
  lassign $swap name twin_name
  set inst [$block findInst $name]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  [$twin findITerm CLK] connect $clock
  [$twin findITerm D] connect $data
  [$twin findITerm QN] connect $output
  [$twin findITerm SE] connect $scan_enable
  [$twin findITerm SI] connect $output
}

puts [format "scan swap: %d flops swapped; groups %d %d %d %d; %d outside the groups; %d with asynchronous reset; %d without a twin" \
  [llength $swaps] $count(0) $count(1) $count(2) $count(3) $count(-1) $asynchronous $unswappable]
if {$unswappable} {
  error "scan swap: $unswappable flops of the scan groups have no scan twin"
}
