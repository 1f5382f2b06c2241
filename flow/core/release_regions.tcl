# RELEASE THE REGIONS
# The regions gather the loop, the APB registers and the unit halves for
# global placement only. The legaliser keeps every cell that is not a member
# out of a region, so the buffers of repair, the clock trees and the hold
# step, and any cell that legalisation moves, were set down at the regions'
# edges and in the port buffer rows, up to 97 um from their nets. Once the
# cells stand where global placement put them, each region's boxes are kept
# in a block property (region_boxes:NAME) for the clock bins and the
# boundary count, and the groups and regions are removed.
set block [ord::get_db_block]
set released {}
foreach region [$block getRegions] {
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  odb::dbStringProperty_create $block region_boxes:[$region getName] $boxes
  lappend released [$region getName]
}
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "Regions released after global placement: $released"
