# Ainslie-L2 timing ECO on the routed database

# Read the pass's corners' libraries (slow and fast unless ECO_CORNERS names others) and the routed database
set eco_corners [expr {[info exists ::env(ECO_CORNERS)] ? $::env(ECO_CORNERS) : "slow fast"}]
array set corner_libs [list slow SLOW_LIBS fast FAST_LIBS typical TYPICAL_LIBS]
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach corner $eco_corners {
  foreach lib $::env($corner_libs($corner)) {
    read_liberty $lib
  }
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(SETRC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Time the pass's own mode, and the layout constraints beside it as a guard. A hold buffer that the scan
# modes need on a port or boundary path also lies on that path's functional setup, so hold repair in the
# scan modes must see functional setup too.
set eco_modes [list eco]
read_sdc -mode eco $::env(ECO_SDC)
if {[info exists ::env(ECO_GUARD_SDC)] && $::env(ECO_GUARD_SDC) ne ""} {
  read_sdc -mode guard $::env(ECO_GUARD_SDC)
  lappend eco_modes guard
}

# Extract the routed wires and time them at each corner
proc extract_and_read {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -name routed $spef
  if {![info exists ::eco_scenes]} {
    set ::eco_scenes {}
    foreach mode $::eco_modes {
      foreach corner $::eco_corners {
        define_scene ${mode}_$corner -mode $mode -liberty $::env($::corner_libs($corner)) -spef routed
        lappend ::eco_scenes ${mode}_$corner
      }
    }
  }
}

proc eco_figures {} {
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

proc report_figures {when figures} {
  lassign $figures setup hold slew capacitance fanout
  puts [format "eco: %s: worst setup %.1f ps, worst hold %.1f ps, %d slew, %d capacitance and %d fanout violations" \
    $when $setup $hold $slew $capacitance $fanout]
}

extract_and_read $::env(ECO_OUT).before.spef
set before [eco_figures]
report_figures "before" $before
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# Record each cell's master and place, to find the nets that the repair touches
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return $places
}

# Repair when setup or hold comes within its margin, or a limit is broken. Sign-off read the port paths into the
# boundary cells 2.5 ps slower than this extraction, so setup keeps 3 ps in hand. More takes the hold slack that
# the scan modes need on the same paths. A goal pass (ECO_REPAIR setup or hold) repairs only that, to its own margin
# at its own corner.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 3.0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5.0}]
set repairs [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "design setup hold"}]
lassign $before setup hold slew capacitance fanout
set needed [expr {("setup" in $repairs && $setup < $setup_margin) || ("hold" in $repairs && $hold < $hold_margin)
  || ("design" in $repairs && ($slew != 0 || $capacitance != 0))}]
if {!$needed} {
  puts "eco: nothing to repair; the routed design is written out unchanged"
} else {
  # Take the fillers out and open an incremental global route
  remove_fillers
  global_route -start_incremental
  set start [cell_places $block]

  # Repair limits, then setup, then hold, on the extracted wires. Hold is repaired only where it misses, to a 5 ps
  # margin, because the flow has repaired hold with its own margin and any margin here otherwise pads thousands of
  # ends that already meet.
  if {"design" in $repairs} {
    repair_design
  }
  if {"setup" in $repairs} {
    repair_timing -setup -setup_margin $setup_margin -verbose
  }
  if {"hold" in $repairs} {
    repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -hold_missed_only -verbose
  }

  # Lock the cells that did not change, so legalization moves only new and resized ones
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [dict get $start $name] eq "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Drop the wires of every net whose pins changed or moved
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [dict get $start $name] eq "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [expr {[llength [$block getInsts]] - [dict size $start]}] cells added, [dict size $touched] nets to route again"

  # Route the changed nets, then fill the rows again
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_OUT).drc.rpt -verbose 0
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# Write the database, the DEF and the netlist before extraction, which drops the router's patches
write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def
write_verilog -remove_cells [list TAPCELL* FILLER* DECAP*] $::env(ECO_OUT).v

extract_and_read $::env(ECO_OUT).spef
set after [eco_figures]
report_figures "after" $after
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
