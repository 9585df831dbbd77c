# Ainslie-L2 after global placement

# Drop the partial blockages once global placement has spread the cells, because legalization refuses the taps under them
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Add the spare clusters where global placement put the logic, so that the stitcher takes their flops into the chains
source [file join [file dirname [info script]] spare_cells.tcl]

# Stitch the scan chains by the places that global placement found
source [file join [file dirname [info script]] scan_stitch.tcl]
