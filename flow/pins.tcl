# Ainslie-L2 pin sides

source [file join [file dirname [info script]] geometry.tcl]

# Collect the ports of each side by prefix
set south {}
set north {}
set east {}
set west {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    xbar_* { lappend south $name }
    dp_* { lappend north $name }
    mem_* { lappend east $name }
    default { lappend west $name }
  }
}
puts "pins: [llength $south] south, [llength $north] north, [llength $east] east, [llength $west] west"

# Keep the data partition pins over the tag pairs and their compare channels
set north_from [expr {round($tag_x(0))}]
set north_to [expr {round($tag_x(3) + $tag_width)}]

set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $north -region top:$north_from-$north_to
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $west -region left:*
