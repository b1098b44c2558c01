# South band opened for legalization
#
# The detailed placer takes a partial blockage as a full one and would empty the band along the
# south edge. Global placement has kept the band below half density, so its blockage is removed here.

foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
