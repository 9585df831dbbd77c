# Ainslie-L2 scan stitching by location

source [file join [file dirname [info script]] scan_groups.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set gates [scan_group_gates $block]
set chains_per_group 4

# Find a cell's centre in microns
proc scan_cell_centre {inst dbu} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
}

# Collect the scan cells of each group with their places
foreach group {0 1 2 3} {
  set members($group) {}
}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set group [scan_group_of [$inst findITerm CLK] $gates]
  if {$group < 0} {
    error "scan stitch: [$inst getName] is a scan cell outside the four groups"
  }
  lappend members($group) [list [$inst getName] {*}[scan_cell_centre $inst $dbu]]
}
set sizes [lmap group {0 1 2 3} { llength $members($group) }]
set mean [expr {[tcl::mathop::+ {*}$sizes] / 4.0}]
set spread [tcl::mathfunc::max {*}[lmap size $sizes { expr {abs($size - $mean) / $mean} }]]
puts [format "scan stitch: groups %s, largest departure from their mean %.1f%%" [join $sizes " "] [expr {100 * $spread}]]

# Order each group in serpentine bands across its bounding box, the band height matched to the cell density,
# and cut the order into four chains that differ by at most one cell
proc serpentine {cells} {
  set xs [lmap cell $cells { lindex $cell 1 }]
  set ys [lmap cell $cells { lindex $cell 2 }]
  set bottom [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $bottom}]
  set band [expr {max(1.08, sqrt(2.0 * $width * $height / [llength $cells]))}]
  set keyed {}
  foreach cell $cells {
    lassign $cell name x y
    set row [expr {int(($y - $bottom) / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $name]
  }
  lmap entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] { lindex $entry 2 }
}

# Find whether a register's output reaches a synchronizer's first stage through combinational logic
proc feeds_synchronizer {block name} {
  set output [[$block findInst $name] findITerm QN]
  set frontier [list [$output getNet]]
  set seen [dict create]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
          if {[string match *sync_stage1* [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
            return 1
          }
          continue
        }
        if {[$master isBlock]} {
          continue
        }
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal]} {
            lappend next [$term getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

# Keep a synchronizer's first stage, and a register that feeds one, off the end of a chain, because its output would
# then reach a port
proc end_off_synchronizers {block order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set name [lindex $order $index]
    if {![string match *sync_stage1* $name] && ![feeds_synchronizer $block $name]} {
      if {$index != [llength $order] - 1} {
        puts "scan stitch: [lindex $order end] feeds a synchronizer or is one; $name ends the chain instead"
      }
      return [concat [lreplace $order $index $index] [list $name]]
    }
  }
  error "scan stitch: a chain holds only synchronizers and the registers that feed them"
}

set chains {}
foreach group {0 1 2 3} {
  set order [serpentine $members($group)]
  set count [llength $order]
  set start 0
  for {set part 0} {$part < $chains_per_group} {incr part} {
    set length [expr {$count / $chains_per_group + ($part < $count % $chains_per_group ? 1 : 0)}]
    set chain [lrange $order $start [expr {$start + $length - 1}]]
    lappend chains [list [expr {$chains_per_group * $group + $part}] $group [end_off_synchronizers $block $chain]]
    incr start $length
  }
}

# Remove the cells left driving nets that nothing reads, up through buffers to their tie cells
proc remove_dead_drivers {block names} {
  set removed 0
  while {[llength $names]} {
    set next {}
    foreach name [lsort -unique $names] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
      }
      set loads 0
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        } else {
          incr loads
        }
      }
      if {$loads || $driver eq "" || ![regexp {^(BUF|INV|CKINV|HB|TIE)} [[$driver getMaster] getName]]} {
        continue
      }
      set input [$driver findITerm A]
      set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      if {$input_net ne "NULL"} {
        lappend next [$input_net getName]
      }
    }
    set names $next
  }
  return $removed
}

# Free the scan outputs from the tie cell and port buffers that hold them low until stitching
set tied_nets {}
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "test_so\[$chain\]"]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port test_so\[$chain\]"
  }
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    lappend tied_nets [$net getName]
  }
}
puts "scan stitch: [remove_dead_drivers $block $tied_nets] tie and buffer cells removed from the scan outputs"

# Rename a tie net that still feeds other logic under a scan output's name, because the netlist would join it to the port
foreach name $tied_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [string match test_so* $name]} {
    $net rename "scan_tie_[regsub -all {[^0-9]} $name {}]"
    puts "scan stitch: tie net $name renamed [$net getName]"
  }
}

# Stitch each chain: test_si into the first cell, each QN into the next SI, the last QN through a buffer to test_so
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_R]
foreach entry $chains {
  lassign $entry chain group cells
  set source [[$block findBTerm "test_si\[$chain\]"] getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "test_si\[$chain\]"]
    [$block findBTerm "test_si\[$chain\]"] connect $source
  }
  foreach name $cells {
    set inst [$block findInst $name]
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $source
    set output [$inst findITerm QN]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_link_$name"]
      $output connect $source
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  lassign [scan_cell_centre [$block findInst [lindex $cells end]] $dbu] x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  set port_net [odb::dbNet_create $block "test_so\[$chain\]"]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
  }
  [$buffer findITerm Y] connect $port_net
  [$block findBTerm "test_so\[$chain\]"] connect $port_net
}

# Give the scan enable its own tree: a leaf buffer for the SE pins of each 10 um tile, a branch buffer for the leaves of each 40 um tile
proc tile_clusters {items size} {
  set clusters [dict create]
  foreach item $items {
    lassign $item handle x y
    dict lappend clusters "[expr {int($x / $size)}],[expr {int($y / $size)}]" $item
  }
  dict values $clusters
}

proc drive_cluster {block db master_name name cluster dbu} {
  set xs [lmap item $cluster { lindex $item 1 }]
  set ys [lmap item $cluster { lindex $item 2 }]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set buffer [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm Y] connect $net
  foreach item $cluster {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  list [$buffer findITerm A] $x $y
}

# Trace a scan enable pin back through buffers and inverter pairs to the test_se port
proc enable_source {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "test_se"} {
        if {$inverted} {
          error "scan stitch: [[$iterm getInst] getName] takes test_se inverted"
        }
        return $net
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
      error "scan stitch: the scan enable of [[$iterm getInst] getName] comes from [expr {$driver eq "" ? "no driver" : [[[$driver getInst] getMaster] getName]}] on [$net getName], not from test_se"
    }
    set inverted [expr {$inverted ^ [string match *INV* [[[$driver getInst] getMaster] getName]]}]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "scan stitch: the scan enable of [[$iterm getInst] getName] is too deep"
}

set enable_pins {}
set enable_net ""
set old_enable_nets {}
foreach entry $chains {
  foreach name [lindex $entry 2] {
    set inst [$block findInst $name]
    set pin [$inst findITerm SE]
    set source [enable_source $pin]
    if {$enable_net eq ""} {
      set enable_net [$source getName]
    }
    lappend old_enable_nets [[$pin getNet] getName]
    lappend enable_pins [list $pin {*}[scan_cell_centre $inst $dbu]]
  }
}
set old_enable_nets [lsort -unique $old_enable_nets]
set leaves {}
set index 0
foreach cluster [tile_clusters $enable_pins 10.0] {
  lappend leaves [drive_cluster $block $db BUFx4f_ASAP7_75t_R "scan_enable_leaf_$index" $cluster $dbu]
  incr index
}
set branches 0
foreach cluster [tile_clusters $leaves 40.0] {
  set input [drive_cluster $block $db BUFx8_ASAP7_75t_R "scan_enable_branch_$branches" $cluster $dbu]
  [lindex $input 0] connect [$block findNet $enable_net]
  incr branches
}
# Remove the buffers that drove the scan enable pins before and now drive nothing
set removed [remove_dead_drivers $block $old_enable_nets]
puts "scan stitch: $removed earlier scan enable buffers removed"
puts "scan stitch: scan enable on $enable_net drives $branches branch buffers, [llength $leaves] leaf buffers and [llength $enable_pins] scan cells"

# Write the chain description in shift order from test_si, with the netlist's names; every SDFH cell gives QN,
# so each one inverts
set lines {}
foreach entry $chains {
  lassign $entry chain group cells
  set cell_lines [lmap name $cells { format {        {"name": "%s", "inverting": true}} [string map {\\\[ \[ \\\] \] \" \\\"} $name] }]
  lappend lines [format "    {\"index\": %d, \"group\": %d, \"scan_in\": \"test_si\[%d\]\", \"scan_out\": \"test_so\[%d\]\", \"cells\": \[\n%s\n    \]}" \
    $chain $group $chain $chain [join $cell_lines ",\n"]]
  puts "scan stitch: chain $chain of group $group holds [llength $cells] cells from [lindex $cells 0] to [lindex $cells end]"
}
set out [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $out "{\"chains\": \[\n[join $lines ",\n"]\n\]}"
close $out
puts "scan stitch: 16 chains written to $::env(RESULTS_DIR)/scan_chains.json"
