# Used spare cells of release 1.2
#
# Release 1.2 uses no spare cell: all 61 clusters are whole, every spare flop
# has its D on the tie-low net of its cluster, and every spare gate has its
# inputs tied low and its output open.
#
# One line per used cell, the fields separated by tabs:
#   INSTANCE  KIND  IMPLEMENTS
# KIND is register (IMPLEMENTS is the RTL register as the chain description
# names it, such as u_registers.hold_stall) or gate (IMPLEMENTS is a short
# description of the term, such as "stall set: any hold bit").
