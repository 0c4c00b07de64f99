# The staging-bank fences have placed their banks, so they go before repair
# and legalization. Global placement lets other cells into a fence, and the
# legalizer would then throw those far out of it, stretching their wires.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[string match staging_bank_* [$group getName]]} {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if {[string match staging_bank_* [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}
