# Ainslie-L2 netlist for the equivalence check

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# Take the scan outputs off, because the reference drops them until the chains are stitched
foreach bterm [$block getBTerms] {
  if {[string match test_so* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# Leave out the taps, which have no function
write_verilog -remove_cells [list TAPCELL*] $::env(NETLIST_OUT)
