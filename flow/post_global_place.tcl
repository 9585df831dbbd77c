# Ainslie-L2 after global placement

# Drop the partial blockages once global placement has spread the cells, because legalization refuses the taps under them
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
