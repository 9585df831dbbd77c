# Ainslie-L2 macro and channel geometry

# Derive every position from the core box, in microns
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

set halo 2.16
set tag_width 16.72
set tag_height 84.0
set victim_width 8.36
set victim_height 33.6
set target_width 8.36
set target_height 28.0

# Leave the west strip for the register file, AHB slave, wrapper and MBIST controller
set west_strip [expr {0.14 * $core_width}]

# Place two tag pairs flush with the north edge, each facing a compare channel.
# Flush means one M4 track down, because place_macro moves macros onto the tracks of their pins and may move them up.
set track 0.048
set channel 22.0
set tag_bottom [expr {$core_top - $tag_height - $track}]
set tag_x(0) [expr {$core_left + $west_strip}]
set tag_x(1) [expr {$tag_x(0) + $tag_width + $channel}]
set tag_x(2) [expr {$tag_x(1) + $tag_width + 2 * $halo}]
set tag_x(3) [expr {$tag_x(2) + $tag_width + $channel}]
set channel_x(0) [expr {$tag_x(0) + $tag_width}]
set channel_x(1) [expr {$tag_x(2) + $tag_width}]

# Stand the victim macros east of the tag pairs, beside the quota and pseudo-LRU logic
set victim_gap 16.2
set victim_x [expr {$tag_x(3) + $tag_width + $victim_gap}]
set victim_y(0) [expr {$core_top - $victim_height - $track}]
set victim_y(1) [expr {$victim_y(0) - 2 * $halo - $victim_height}]

# Stand the target macros in a column west of the east pin strip, with 14 um of rows outside their halo so that taps reach the strip
set target_edge_gap 16.2
set target_x [expr {$core_right - $target_edge_gap - $target_width}]
set target_column [expr {4 * $target_height + 3 * 2 * $halo}]
set target_y(0) [expr {$core_bottom + ($core_height - $target_column) / 2}]
for {set bank 1} {$bank < 4} {incr bank} {
  set target_y($bank) [expr {$target_y([expr {$bank - 1}]) + $target_height + 2 * $halo}]
}

# Lower the density over the pending-line CAM in the south-east
set cam_left $tag_x(2)
set cam_right [expr {$target_x - 2 * $halo}]
set cam_bottom $core_bottom
set cam_top [expr {$core_bottom + 0.45 * $core_height}]
