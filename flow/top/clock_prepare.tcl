source $::env(PROJECT_ROOT)/flow/common/cts_prepare.tcl

# The channel fences are taken down once the cells stand, so that the tree
# and the repairs can put their buffers beside the registers they drive.
# Legalization moves the former members only a little from here on.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 976 "channel fences removed: [llength [$block getRegions]] regions left"
