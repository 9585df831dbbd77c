# Ainslie-L2 macro placement

source [file join [file dirname [info script]] geometry.tcl]

# Find the macros of each kind by master, in instance order
proc macros_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

set tags [macros_of $block fakeram_256x128]
set victims [macros_of $block fakeregfile_128x64]
set targets [macros_of $block fakeregfile_64x64]
if {[llength $tags] != 4 || [llength $victims] != 2 || [llength $targets] != 4} {
  error "expected 4 tag, 2 victim and 4 target macros, found [llength $tags], [llength $victims] and [llength $targets]"
}

# Place the tag macros; the left one of each pair is mirrored so its pins face the channel
foreach index {0 1 2 3} orientation {MY R0 MY R0} {
  place_macro -macro_name [lindex $tags $index] -location [list $tag_x($index) $tag_bottom] -orientation $orientation
}

# Place the victim macros with their pins toward the tag pairs
foreach index {0 1} {
  place_macro -macro_name [lindex $victims $index] -location [list $victim_x $victim_y($index)] -orientation R0
}

# Place the target macros with their pins toward the pending-line table
foreach index {0 1 2 3} {
  place_macro -macro_name [lindex $targets $index] -location [list $target_x $target_y($index)] -orientation R0
}

# Fix every macro and give it a keep-out halo
foreach name [concat $tags $victims $targets] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
  puts [format "macro %s at %.3f %.3f %s" $name [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}

# Lower the placement density in the compare channels and over the CAM, for global placement only
proc partial_blockage {block dbu left bottom right top density} {
  set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
  $blockage setMaxDensity $density
}
foreach pair {0 1} {
  partial_blockage $block $dbu [expr {$channel_x($pair) + $halo}] $tag_bottom [expr {$channel_x($pair) + $channel - $halo}] $core_top 50
}
partial_blockage $block $dbu $cam_left $cam_bottom $cam_right $cam_top 50
