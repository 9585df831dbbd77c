# Ainslie-L2 spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cells of one cluster: role, master
set spare_roles {
  flop_0 SDFHx1_ASAP7_75t_R
  flop_1 SDFHx1_ASAP7_75t_R
  inv_0 INVx1_ASAP7_75t_R
  inv_1 INVx1_ASAP7_75t_R
  inv_2 INVx1_ASAP7_75t_R
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0 NOR2x1_ASAP7_75t_R
  nor2_1 NOR2x1_ASAP7_75t_R
  and2 AND2x2_ASAP7_75t_R
  or2 OR2x2_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R
  buf BUFx4_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_R
  tielo TIELOx1_ASAP7_75t_R
}
foreach {role master_name} $spare_roles {
  if {[$db findMaster $master_name] eq "NULL"} {
    error "spare cells: no master $master_name"
  }
}

# Find the macros with their halos
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] sign {-1 -1 1 1} {
      expr {double($edge) / $dbu + $sign * 2.16}
    }]
  }
}

# Collect the standard cells and scan flops with their centres after global placement; the few that global
# placement leaves over a macro or its halo, where no row lies, are moved off by legalization and are not counted
set cells {}
set flops {}
set cells_over_macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
  set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
  set over_macro 0
  foreach macro_box $macro_boxes {
    lassign $macro_box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set over_macro 1
    }
  }
  if {$over_macro} {
    incr cells_over_macros
  } else {
    lappend cells [list $x $y]
  }
  if {[regexp {^SDF[HL]x} [$master getName]]} {
    lappend flops [list $inst $x $y]
  }
}

# Trace a register's clock back through buffers and clock gates to the output net of its clock select
proc spare_clock_root {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^u_(core_clock_mux_[0-3]|fabric_clock_mux)[./]u_select$} [$driver getName]]} {
      return $net
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set iterm [$driver findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Sites: the centre of each tile of a grid of about SPARE_PITCH_UM that holds logic, or the cell nearest that centre
# where it falls on a macro or its halo
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set columns [expr {max(1, round(double([$core dx]) / $dbu / $::env(SPARE_PITCH_UM)))}]
set rows [expr {max(1, round(double([$core dy]) / $dbu / $::env(SPARE_PITCH_UM)))}]
set tile_width [expr {double([$core dx]) / $dbu / $columns}]
set tile_height [expr {double([$core dy]) / $dbu / $rows}]
foreach cell $cells {
  lassign $cell x y
  set column [expr {min($columns - 1, int(($x - $core_x) / $tile_width))}]
  set row [expr {min($rows - 1, int(($y - $core_y) / $tile_height))}]
  lappend tile_cells($column,$row) $cell
}
set sites {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    if {![info exists tile_cells($column,$row)] || [llength $tile_cells($column,$row)] < 40} {
      continue
    }
    set centre_x [expr {$core_x + ($column + 0.5) * $tile_width}]
    set centre_y [expr {$core_y + ($row + 0.5) * $tile_height}]
    set covered 0
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$centre_x >= $x0 && $centre_x <= $x1 && $centre_y >= $y0 && $centre_y <= $y1} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend sites [list $centre_x $centre_y]
      continue
    }
    set best ""
    set best_distance 1e9
    foreach cell $tile_cells($column,$row) {
      set distance [expr {hypot([lindex $cell 0] - $centre_x, [lindex $cell 1] - $centre_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $cell
      }
    }
    lappend sites $best
  }
}
puts "spare cells: [llength $cells] cells placed, $cells_over_macros more over macros and halos left out"
puts "spare cells: [llength $sites] sites on a grid of $columns by $rows tiles of [format %.1f $tile_width] by [format %.1f $tile_height] um"

# Add a site at the farthest cell until every cell lies within SPARE_REACH_UM of one
set reach $::env(SPARE_REACH_UM)
set nearest {}
foreach cell $cells {
  lassign $cell x y
  set distance 1e9
  foreach site $sites {
    set distance [expr {min($distance, hypot($x - [lindex $site 0], $y - [lindex $site 1]))}]
  }
  lappend nearest $distance
}
while 1 {
  set farthest 0
  set index -1
  set position 0
  foreach distance $nearest {
    if {$distance > $farthest} {
      set farthest $distance
      set index $position
    }
    incr position
  }
  if {$farthest <= $reach} {
    break
  }
  set site [lindex $cells $index]
  lappend sites $site
  puts [format "spare cells: site added at %.1f %.1f, %.1f um from the nearest" {*}$site $farthest]
  set updated {}
  foreach cell $cells distance $nearest {
    lappend updated [expr {min($distance, hypot([lindex $cell 0] - [lindex $site 0], [lindex $cell 1] - [lindex $site 1]))}]
  }
  set nearest $updated
}

# Take only the first sites when SPARE_CLUSTERS limits them
if {$::env(SPARE_CLUSTERS) ne "all"} {
  set sites [lrange $sites 0 [expr {$::env(SPARE_CLUSTERS) - 1}]]
}

# Build each cluster at its site: gate inputs and flop D on the cluster's tie-low net, outputs open, flops on the
# scan enable and on the clock of the nearby registers' select, their QN on a net of their own for the stitcher
set scan_enable [[$block findBTerm test_se] getNet]
set groups_used {}
set index 0
foreach site $sites {
  lassign $site site_x site_y
  set location [list [expr {round($site_x * $dbu)}] [expr {round($site_y * $dbu)}]]

  # Pick the clock that most registers within 12 um take
  set votes [dict create]
  set closest ""
  set closest_distance 1e9
  foreach flop $flops {
    lassign $flop inst x y
    set distance [expr {hypot($x - $site_x, $y - $site_y)}]
    if {$distance < $closest_distance} {
      set closest_distance $distance
      set closest $inst
    }
    if {$distance <= 12.0} {
      set root [spare_clock_root [$inst findITerm CLK]]
      if {$root ne ""} {
        dict incr votes [$root getName]
      }
    }
  }
  if {[dict size $votes] == 0} {
    set root [spare_clock_root [$closest findITerm CLK]]
    if {$root eq ""} {
      error "spare cells: no clock select found for the site at $site_x $site_y"
    }
    dict set votes [$root getName] 1
  }
  set clock_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  set clock [$block findNet $clock_name]
  dict incr groups_used $clock_name

  set low [odb::dbNet_create $block "spare_${index}_low"]
  foreach {role master_name} $spare_roles {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "spare_${index}_$role"]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    if {$role eq "tielo"} {
      [$inst findITerm L] connect $low
    } elseif {[string match flop_* $role]} {
      [$inst findITerm D] connect $low
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm CLK] connect $clock
      set output [odb::dbNet_create $block "spare_${index}_${role}_qn"]
      [$inst findITerm QN] connect $output
      [$inst findITerm SI] connect $output
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
    }
    if {![string match flop_* $role]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  incr index
}
puts "spare cells: $index clusters of [expr {[llength $spare_roles] / 2}] cells, [expr {$index * [llength $spare_roles] / 2}] cells; flops on [join [lmap {name count} $groups_used { format "%s %d" $name $count }] {, }]"

# Leave no names behind for the hooks that follow in the same scope
unset -nocomplain cells flops tile_cells macro_boxes sites nearest updated votes spare_roles
