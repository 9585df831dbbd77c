# Ainslie-L2 after global placement

# Drop the partial blockages once global placement has spread the cells, because legalization refuses the taps under them
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Stitch the scan chains by the places that global placement found
source [file join [file dirname [info script]] scan_stitch.tcl]
