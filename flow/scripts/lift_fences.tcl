# Fences off after global placement

# Lift the fences once the global placement has put their cells in place.
# Repair buffers join the fence of the cell that drives them, and the
# legalizer would then drag a buffer of a long net back into its driver's
# fence, hundreds of microns from where repair put it.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set name [$region getName]
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  puts "Fence $name lifted"
}
