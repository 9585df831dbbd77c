# Ainslie-L2 after the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# List the leaf nets below a clock net, through buffers and inverters, that drive register clock pins,
# each with its driver's place and whether the edge is inverted on the way
proc clock_leaf_nets {root} {
  set leaves {}
  set frontier [list [list $root 0]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net inverted
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential]} {
          incr registers
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
          set output ""
          foreach term [[$iterm getInst] getITerms] {
            if {[$term isOutputSignal]} {
              set output $term
            }
          }
          if {$output ne "" && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$inverted ^ [string match *INV* [$master getName]]}]]
          }
        }
      }
      if {$registers} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend leaves [list $net $inverted [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          }
        }
      }
    }
    set frontier $next
  }
  return $leaves
}

# Hang each SRAM clock pin on the nearest leaf net of its own clock that keeps the edge's polarity
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set root [$block findNet $net_name]
  set best $root
  set best_distance -1
  foreach leaf [clock_leaf_nets $root] {
    lassign $leaf net inverted leaf_x leaf_y
    if {$inverted} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$inst findITerm $pin_name] connect $best
  puts [format "clock tree: %s/%s on %s, %.1f um from its driver" $inst_name $pin_name [$best getName] \
    [expr {$best_distance < 0 ? 0 : double($best_distance) / $dbu}]]
}

# Read the constraints again on the built tree, so port delays count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_MODE_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup at the slow corner, then hold at both corners with a margin, and legalize
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Refuse barred cells left by the repair
source [file join [file dirname [info script]] barred_cells.tcl]

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
