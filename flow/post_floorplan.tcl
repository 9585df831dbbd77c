# Ainslie-L2 after the floorplan

# Swap in the scan flops; stitching by location follows a first placement
source [file join [file dirname [info script]] scan_swap.tcl]
