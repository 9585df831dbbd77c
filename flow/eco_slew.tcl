# Ainslie-L2 slew pass of the ECO, on the open timer
#
# Extracts and times the routed design at the slow corner, finds every pin whose slew comes
# within the margin of its limit, and gives the driver of its net the same cell in the next faster flavor (R, then
# L, then SL). The flavors share one footprint and pin shapes, so no wire changes. Writes one line for each swap,
# "instance master", for the ECO's last pass to apply to the routed database.
#
# The router's own timer gave the pin of run 12's slew miss no slew at all, in every set-up tried, while this
# timer and the sign-off read 325 to 354 ps on it; this pass therefore runs on the open timer.

proc fail {text} {
  puts "eco slew: FAIL $text"
  exit 1
}

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_def $::env(SLEW_DEF)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Extract here, with the cut resistances of the platform's RC settings (given there in kilohms) on the technology's cut
# layers and the rules' first corner; the router's own extraction read the pin of run 12's miss 26 ps slower than this.
set cuts 0
set settings [open $::env(SETRC_TCL)]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> layer kilohms]} {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut eq "NULL"} {
      fail "no cut layer $layer in the technology"
    }
    $cut setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $settings
if {$cuts == 0} {
  fail "no via resistance in $::env(SETRC_TCL)"
}
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SLEW_SPEF)
read_spef $::env(SLEW_SPEF)

# Find the pins within the margin: the SDC's limit is lowered by the margin for this session only
set limit $::env(SLEW_LIMIT_PS)
set margin $::env(SLEW_MARGIN_PS)
set_max_transition [expr {$limit - $margin}] [current_design]

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)$} $line -> pin pin_limit slew slack]} {
      fail "unparsed line of the slew report: $line"
    }
    # The session's lowered limit also reaches the ports, whose own limits the constraints and the port checks give
    if {![llength [get_pins -quiet $pin]] && [llength [get_ports -quiet $pin]]} {
      continue
    }
    lappend pins [list $pin $slew]
  }
  return $pins
}

proc faster_flavor {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

set swaps [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set found [slew_violators]
  puts "eco slew: round $round: [llength $found] pins over [expr {$limit - $margin}] ps"
  if {![llength $found]} {
    break
  }
  set drivers [dict create]
  foreach entry $found {
    lassign $entry name slew
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      fail "pin $name of the slew report is not in the design"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      fail "pin $name of the slew report is on [llength $net] nets"
    }
    set driver {}
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend driver $candidate
    }
    if {[llength $driver] != 1} {
      fail "net of $name has [llength $driver] cell drivers"
    }
    set inst [get_cells -of_objects [lindex $driver 0]]
    dict set drivers [get_full_name $inst] [get_full_name [lindex $driver 0]]
    puts "eco slew:   $name [format %.1f $slew] ps, driven by [get_full_name [lindex $driver 0]]"
  }
  set swapped 0
  foreach name [dict keys $drivers] {
    set master [get_property [get_cells $name] ref_name]
    set faster [faster_flavor $master]
    if {$faster eq "" || ![llength [get_lib_cells -quiet */$faster]]} {
      puts "eco slew:   $name ($master) has no faster flavor and stays"
      continue
    }
    incr swapped
    replace_cell [get_cells $name] [lindex [get_lib_cells */$faster] 0]
    dict set swaps $name $faster
    puts "eco slew:   $name $master -> $faster"
  }
  if {!$swapped} {
    break
  }
}

# What is left within the margin is reported; a pin over the limit itself fails the pass
set near [slew_violators]
foreach entry $near {
  puts "eco slew: within the margin after the swaps: [lindex $entry 0] [format %.1f [lindex $entry 1]] ps"
}
set_max_transition $limit [current_design]
set over [slew_violators]
if {[llength $over]} {
  fail "[llength $over] pins over the $limit ps limit after the swaps, such as [lindex $over 0]"
}

set out [open $::env(SLEW_SWAPS) w]
dict for {name master} $swaps {
  puts $out "$name $master"
}
close $out
puts "eco slew: [dict size $swaps] drivers swapped to a faster flavor, written to $::env(SLEW_SWAPS)"
