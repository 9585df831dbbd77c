# Ainslie-L2 outline that the synthesized area gives. The flow's outline is fixed in flow/config.mk at RTL freeze;
# this derivation, the specification's, is written beside it for the floorplan check and for comparison.

set utilization 0.56
set aspect 1.6

# The 56% holds for the placed design, whose standard-cell area grows after synthesis by the scan swap,
# taps, port buffers and placement repair. Run 05 measured the growth: 7,029.1 um2 synthesized became
# 8,212.2 um2 placed (60.6% of a core sized for 55.9%), a factor of 1.168.
set placed_growth 1.168
set row_height 0.270
set site_width 0.054
set margin 2.16

# Read the technology, the cells, the macros and the synthesized netlist
foreach lef $::env(OUTLINE_LEFS) {
  read_lef $lef
}
read_verilog $::env(OUTLINE_NETLIST)
link_design $::env(DESIGN_NAME)

# Sum standard cell and macro area by query
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for the placed utilization and aspect, in whole sites and pairs of rows
set placed_cell_area [expr {$cell_area * $placed_growth}]
set core_area [expr {($placed_cell_area + $macro_area) / $utilization}]
set width [expr {sqrt($core_area * $aspect)}]
set height [expr {$core_area / $width}]
set sites [expr {int(ceil($width / $site_width))}]
set row_pairs [expr {int(ceil($height / (2 * $row_height)))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$row_pairs * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "outline: cells %.1f um2 (%.1f placed), macros %.1f um2, core %.2f x %.2f um (%.3f:1), utilization %.1f%% synthesized, %.1f%% placed" \
  $cell_area $placed_cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100.0 * ($placed_cell_area + $macro_area) / ($core_width * $core_height)}]]

# Write the outline for the flow
set out [open $::env(OUTLINE_MK) w]
puts $out "# Written by flow/outline.tcl from the synthesized netlist; the flow takes its outline from flow/config.mk"
puts $out [format "DERIVED_DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "DERIVED_CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts $out [format "SYNTH_CELL_AREA = %.1f" $cell_area]
puts $out [format "SYNTH_MACRO_AREA = %.1f" $macro_area]
puts $out [format "PLACED_GROWTH = %.3f" $placed_growth]
close $out
