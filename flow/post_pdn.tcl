# Ainslie-L2 floorplan checks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Check each macro: fixed, inside the core, on the manufacturing grid, clear of the others
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "floorplan: macro $name is not fixed ([$inst getPlacementStatus])"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "floorplan: macro $name lies outside the core"
    incr faults
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "floorplan: macro $name is off the manufacturing grid"
    incr faults
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "floorplan: macro $name overlaps [$other getName]"
      incr faults
    }
  }
}
if {$faults} {
  error "floorplan: $faults illegal macro placements"
}

# Check that every supply pin is connected and both grids hold together
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "floorplan: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_def $::env(RESULTS_DIR)/floorplan.def
