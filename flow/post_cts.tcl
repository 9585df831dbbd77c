# Ainslie-L2 after the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep the clock selects from the repairs that follow
source [file join [file dirname [info script]] clock_selects.tcl]
clock_selects_hold 1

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

# Give each SRAM macro a clock buffer of its own beside its clock pins, in parallel with the nearest leaf driver of its
# own clock that keeps the edge's polarity. The macro then sits at the registers' depth of the tree, and its pin load
# and wire stay off the registers' leaf nets, whose clock pin slew they had pushed past the limit.
set macro_clocks [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend macro_clocks [list $inst_name $net_name] $pin_name
}

# Buffer each macro's clock pins
set sram_buffers 0
dict for {key pin_names} $macro_clocks {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]

  # Find the middle of the macro's clock pins
  set x 0
  set y 0
  foreach pin_name $pin_names {
    set box [[$inst findITerm $pin_name] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $pin_names]}]
  set y [expr {$y / [llength $pin_names]}]

  # Find the nearest leaf net that keeps the polarity
  set best ""
  set best_distance -1
  foreach leaf [clock_leaf_nets $root] {
    lassign $leaf net inverted leaf_x leaf_y
    if {$inverted || [string match clknet_sram_* [$net getName]]} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock tree: no leaf net of $net_name keeps the polarity for $inst_name"
  }

  # Take the leaf driver's master and input net
  set driver ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set input_net ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input_net [$iterm getNet]
    }
  }
  if {$input_net eq ""} {
    error "clock tree: leaf driver [$driver getName] of [$best getName] has no input net"
  }
  set master [$driver getMaster]
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern [$master getName]]} {
      error "clock tree: leaf driver [$driver getName] is a barred [$master getName]"
    }
  }

  # Create the buffer and its net
  set buffer_name clkbuf_sram_$sram_buffers
  set buffer_net_name clknet_sram_$sram_buffers
  incr sram_buffers
  set buffer [odb::dbInst_create $block $master $buffer_name]
  set buffer_net [odb::dbNet_create $block $buffer_net_name]
  $buffer_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $buffer_net
    }
  }
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $buffer_net
  }

  # Place it on the row site nearest the pins; detailed placement below legalizes it
  set site_distance -1
  foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    set row_box [$row getBBox]
    set row_x [expr {min(max($x, [$row_box xMin]), [$row_box xMax] - [$master getWidth])}]
    set row_x [expr {[$row_box xMin] + (($row_x - [$row_box xMin]) / $site_width) * $site_width}]
    set row_y [$row_box yMin]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$site_distance < 0 || $distance < $site_distance} {
      lassign [list $row_x $row_y [$row getOrient] $distance] site_x site_y orient site_distance
    }
  }
  $buffer setOrient $orient
  $buffer setLocation $site_x $site_y
  $buffer setPlacementStatus PLACED

  puts [format "clock tree: %s/%s on %s, a %s beside the pins at (%.2f, %.2f) um, fed from %s like %s, %.1f um away" \
    $inst_name [join $pin_names /] $buffer_net_name [$master getName] [expr {double($site_x) / $dbu}] \
    [expr {double($site_y) / $dbu}] [$input_net getName] [$driver getName] [expr {double($best_distance) / $dbu}]]
}
global_connect
puts "clock tree: $sram_buffers SRAM clock buffers added"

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
