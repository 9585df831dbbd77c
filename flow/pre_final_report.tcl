# Ainslie-L2 before the final report

# Give M8 and M9 the extraction rules' resistance, because the platform leaves them at zero and the grid analysis stops on it
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Refuse barred cells in the routed design
source [file join [file dirname [info script]] barred_cells.tcl]
