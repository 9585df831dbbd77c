# Ainslie-L2 tenant-hold ECO on the routed 1.0 database

fconfigure stdout -buffering line

# Read the slow corner and the routed 1.0 database
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(SETRC_TCL)
read_sdc $::env(ECO_SDC)

source $::env(ECO_PLAN)

# Find an object as the netlist names it; the database may escape the brackets of flattened names
proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

# Extract the routed wires and time them at the slow corner
proc extract_and_read {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Worst setup slack through each gated queue term, and into the arbiter's registers
proc arbiter_report {when} {
  foreach tenant [lsort [dict keys [dict get $::plan arbiter]]] {
    # before the change the queue term itself, after it the gate's output
    set entry [dict get $::plan arbiter $tenant]
    set through [dict get $entry [expr {$when eq "before" ? "net" : "gated"}]]
    set paths [find_timing_paths -path_delay max -through [get_nets $through] -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
      error "eco hold: no timed path through $through"
    }
    puts [format "eco hold: arbiter loop %s: tenant %s through %s: setup slack %.1f ps" \
      $when $tenant $through [get_property [lindex $paths 0] slack]]
  }
  set endpoints [get_pins u_core.u_qos_arbiter.*/D]
  set paths [find_timing_paths -path_delay max -to $endpoints -sort_by_slack -group_path_count 1]
  puts [format "eco hold: arbiter loop %s: worst setup slack into the %d arbiter registers %.1f ps" \
    $when [llength $endpoints] [get_property [lindex $paths 0] slack]]
  report_checks -path_delay max -to $endpoints
}

extract_and_read $::env(ECO_OUT).before.spef
arbiter_report before

# Take the fillers out and open an incremental global route
remove_fillers
global_route -start_incremental
set start_count [llength [$block getInsts]]

# Nets of the change
set new_nets 0
foreach cell [dict get $plan cells] {
  dict for {pin name} [dict get $cell pins] {
    if {[string match eco_hold_* $name] && [find_object Net $name] eq "NULL"} {
      odb::dbNet_create $block $name
      incr new_nets
    }
  }
}

# Cells of the change, each at the middle of the cells that it connects to
set dbu [$block getDbUnitsPerMicron]
set added {}
foreach cell [dict get $plan cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "eco hold: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} [dict get $cell name]]]
  if {$inst eq "NULL"} {
    error "eco hold: [dict get $cell name] could not be made"
  }
  dict for {pin name} [dict get $cell pins] {
    set net [find_object Net $name]
    if {$net eq "NULL"} {
      error "eco hold: net $name of [dict get $cell name] is not in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco hold: [dict get $cell master] has no pin $pin"
    }
    $iterm connect $net
  }
  lassign [dict get $cell near] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend added $inst
}

# Move the readers of each gated net, and the scan inputs of the chains, to the new nets
foreach rewire [dict get $plan rewires] {
  set inst [find_object Inst [dict get $rewire instance]]
  if {$inst eq "NULL"} {
    error "eco hold: [dict get $rewire instance] is not in the database"
  }
  set iterm [$inst findITerm [dict get $rewire pin]]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne [dict get $rewire from] && [$old getName] ne [string map {[ \\[ ] \\]} [dict get $rewire from]]} {
    error "eco hold: [dict get $rewire instance]/[dict get $rewire pin] is on [expr {$old eq "NULL" ? "no net" : [$old getName]}], not [dict get $rewire from]"
  }
  $iterm disconnect
  $iterm connect [find_object Net [dict get $rewire to]]
}
puts "eco hold: [llength $added] cells and $new_nets nets added, [llength [dict get $plan rewires]] pins rewired"

# Legalize the new cells alone: every 1.0 cell is locked where it is
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
foreach inst $added {
  lassign [$inst getLocation] x y
  set near [dict get [lindex [dict get $plan cells] [lsearch -exact $added $inst]] near]
  puts [format "eco hold: %s %s at (%.2f, %.2f) um, %.2f um from its aim" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {abs(double($x) / $dbu - [lindex $near 0]) + abs(double($y) / $dbu - [lindex $near 1])}]]
}

# Drop the wires of every net that the change touches, then route them
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach rewire [dict get $plan rewires] {
  foreach name [list [dict get $rewire from] [dict get $rewire to]] {
    set net [find_object Net $name]
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco hold: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT).drc.rpt -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the database, the DEF and the netlist before extraction, which drops the router's patches
write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def
write_verilog -remove_cells [list TAPCELL* FILLER* DECAP*] $::env(ECO_OUT).v

extract_and_read $::env(ECO_OUT).spef
arbiter_report after
