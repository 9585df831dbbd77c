# Scan group clock tree balance

# Capture pulses every group on the same test clock edge, so each cross-group path is a hold path whose
# margin is the difference between the group trees. 30 ps keeps that difference within the hold repair
# of a few buffers a path at the fast corner, and it is the ASAP7 bar for registers on port paths too.
set balance_limit_ps 30.0
set gate_pattern {*u_test_clocks*u_icg}
set failures 0

proc fail {text} {
  global failures
  puts "FAIL clock_skew: $text"
  incr failures
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL clock_skew: $name is not set"
    exit 1
  }
  return $::env($name)
}

# read the layout, the libraries, the mode and the parasitics
set mode [setting SKEW_MODE]
set expect_balanced [expr {[info exists ::env(SKEW_EXPECT_BALANCED)] ? $::env(SKEW_EXPECT_BALANCED) : 1}]
foreach name {SKEW_LEFS SKEW_LIBS} {
  foreach file [setting $name] {
    if {![file readable $file]} {
      puts "FAIL clock_skew: cannot read $file"
      exit 1
    }
  }
}
foreach name {SKEW_DEF SKEW_SDC SKEW_SPEF} {
  if {![file readable [setting $name]]} {
    puts "FAIL clock_skew: cannot read [setting $name]"
    exit 1
  }
}
puts "clock_skew: mode $mode"
foreach lef [setting SKEW_LEFS] {
  read_lef $lef
}
foreach lib [setting SKEW_LIBS] {
  read_liberty $lib
}
puts "clock_skew: layout [setting SKEW_DEF]"
read_def [setting SKEW_DEF]
puts "clock_skew: constraints [setting SKEW_SDC]"
read_sdc [setting SKEW_SDC]
puts "clock_skew: parasitics [setting SKEW_SPEF]"
read_spef [setting SKEW_SPEF]
set_propagated_clock [all_clocks]

# OpenSTA passes no edge through a clock gate whose enable is held at 1, which leaves the group trees
# without arrivals in capture. Free the scan enable there, which changes no clock path.
if {[info exists ::env(SKEW_FREE_PORTS)]} {
  foreach port $::env(SKEW_FREE_PORTS) {
    puts "clock_skew: case analysis taken off $port"
    unset_case_analysis [get_ports $port]
  }
}
report_clock_latency -digits 1

# find the four group clock gates
set gates {}
foreach cell [get_cells -quiet $gate_pattern] {
  lappend gates [get_full_name $cell]
}
set gates [lsort -dictionary $gates]
if {[llength $gates] != 4} {
  puts "FAIL clock_skew: expected four group clock gates ($gate_pattern), found [llength $gates]: $gates"
  exit 1
}

# Trace each gate's output forward through buffers, inverters, clock muxes and further clock gates to
# the clock pins of registers and macros. The data pins of sequential cells end the trace.
set sequential [dict create]
proc is_sequential {cell} {
  global sequential
  set master [get_property $cell ref_name]
  if {![dict exists $sequential $master]} {
    set found 0
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
        set found 1
      }
    }
    dict set sequential $master $found
  }
  return [dict get $sequential $master]
}

set group_of [dict create]
for {set group 0} {$group < 4} {incr group} {
  set frontier [get_pins [lindex $gates $group]/GCLK]
  set visited [dict create]
  set levels 0
  while {[llength $frontier] > 0} {
    incr levels
    if {$levels > 100} {
      puts "FAIL clock_skew: the tree of group $group is deeper than 100 levels; the trace has left the clock network"
      exit 1
    }
    set following {}
    foreach driver $frontier {
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        set cell_name [get_full_name $cell]
        if {[get_property $load is_register_clock] && ![string match ICG* [get_property $cell ref_name]]} {
          set pin_name [get_full_name $load]
          if {[dict exists $group_of $pin_name] && [dict get $group_of $pin_name] != $group} {
            fail "$pin_name is reached from groups [dict get $group_of $pin_name] and $group"
          }
          dict set group_of $pin_name $group
        } elseif {![is_sequential $cell] || [string match ICG* [get_property $cell ref_name]]} {
          if {![dict exists $visited $cell_name]} {
            dict set visited $cell_name 1
            foreach output [get_pins -of_objects $cell -filter "direction==output"] {
              lappend following $output
            }
          }
        }
      }
    }
    set frontier $following
  }
  puts "clock_skew: group $group gate [lindex $gates $group], [dict size $visited] cells in its tree"
}

# collect every register clock pin with its clocks and arrivals
set sinks [dict create]
set unclocked 0
set clock_pins {}
foreach cell [get_cells -hierarchical *] {
  if {![is_sequential $cell] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $pin is_register_clock]} {
      lappend clock_pins $pin
    }
  }
}
foreach pin $clock_pins {
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {[llength $clocks] == 0} {
    continue
  }
  set name [get_full_name $pin]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9} {
    incr unclocked
    if {$unclocked <= 5} {
      puts "clock_skew: $name has no propagated arrival ($early, $late)"
    }
    continue
  }
  set group [expr {[dict exists $group_of $name] ? [dict get $group_of $name] : "outside"}]
  dict lappend sinks [join [lsort $clocks] +] [list $group $early $late]
}
if {$unclocked > 0} {
  fail "$unclocked register clock pins have a clock and no propagated arrival"
}
if {[dict size $sinks] == 0} {
  puts "FAIL clock_skew: no clocked register pins in mode $mode"
  exit 1
}

# tabulate each clock by group tree
set balanced 0
puts [format "clock_skew: %-8s %-16s %-7s %7s %9s %9s %9s" mode clock tree sinks "min ps" "mean ps" "max ps"]
foreach clock [lsort [dict keys $sinks]] {
  set means {}
  foreach group {0 1 2 3 outside} {
    set count 0
    set total 0.0
    set low 1e30
    set high -1e30
    foreach sink [dict get $sinks $clock] {
      lassign $sink sink_group early late
      if {$sink_group ne $group} {
        continue
      }
      incr count
      set total [expr {$total + $late}]
      set low [expr {min($low, $early)}]
      set high [expr {max($high, $late)}]
    }
    if {$count == 0} {
      continue
    }
    set mean [expr {$total / $count}]
    if {$group ne "outside"} {
      lappend means $group $mean
    }
    puts [format "clock_skew: %-8s %-16s %-7s %7d %9.1f %9.1f %9.1f" $mode $clock $group $count $low $mean $high]
  }

  # judge the spread of the group means where one clock reaches several groups
  if {[llength $means] < 4} {
    puts "clock_skew: $clock reaches [expr {[llength $means] / 2}] group trees, no balance to judge"
    continue
  }
  set values [dict values $means]
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  if {[llength $means] == 8} {
    incr balanced
  }
  if {$spread <= $balance_limit_ps} {
    puts [format "PASS clock_skew: %s in %s: group tree means within %.1f ps, limit %.0f ps" $clock $mode $spread \
      $balance_limit_ps]
  } else {
    fail [format "%s in %s: group tree means spread over %.1f ps, limit %.0f ps" $clock $mode $spread $balance_limit_ps]
  }
}
if {$expect_balanced && $balanced == 0} {
  fail "no clock reaches all four group trees in mode $mode"
}

if {$failures > 0} {
  puts "FAIL clock_skew: mode $mode, $failures failed"
  exit 1
}
puts "PASS clock_skew: mode $mode"
exit 0
