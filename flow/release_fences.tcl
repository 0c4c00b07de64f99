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

# WIRE ESTIMATES
# The margins below were measured on estimates by the extraction rules, as
# after the tree. On the platform's layer values alone this repair saw long
# nets 20 to 30 % faster, and the repair after the tree found 859 of them
# over the limit again.
source $::env(WIRE_ESTIMATES)
estimate_parasitics -placement

# REPAIR MARGINS
# The repair at global route follows on better estimates, with margins
# that cover the rest of the way to the routed extraction, so the margins
# here cover the gap between placement and global-route estimates per
# class: the ratio of the p99 slew gaps of release 1.0 (to the extraction,
# 8.5, 27.8 and 34.1 % at placement against 8.4, 19.3 and 21.4 % at global
# route) is 1.00, 1.12 and 1.19. At the full gap to the extraction this
# step added 7,700 buffers, 60,000 um2. Loads keep 10 %.
set ::repair_classes {{100 5 10} {500 12 10} {inf 16 10}}
source [file join [file dirname [info script]] repair_classes.tcl]
