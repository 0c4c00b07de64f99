# Every fence of the floorplan has placed its cells by now, so all go before
# repair and legalization. Global placement lets other cells into a fence,
# and the legalizer would then throw those far out of it, stretching their
# wires.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
