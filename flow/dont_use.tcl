# Ainslie-L2 barred cells ahead of the floorplan repair

# Bar the cells here, because the floorplan step repairs timing before the flow's own set_dont_use
set_dont_use $::env(DONT_USE_CELLS)

# Keep the clock selects from every repair: they are kit cells chosen for the tree
source [file join [file dirname [info script]] clock_selects.tcl]
clock_selects_hold 1
