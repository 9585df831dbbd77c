# Ainslie-L2 after the floorplan

# Refuse barred cells left by the floorplan repair
source [file join [file dirname [info script]] barred_cells.tcl]

# Swap in the scan flops; stitching by location follows a first placement
source [file join [file dirname [info script]] scan_swap.tcl]
