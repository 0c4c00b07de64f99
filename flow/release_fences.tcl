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

# REPAIR MARGINS
# Slew margins per class from the p99 gap between placement estimates and
# the routed extraction of release 1.0: 8.5 % under 100 um, 28 % to 500 um
# and 34 % beyond. Loads missed by 36 to 58 %, but they bind on a handful
# of nets, and the repair at global route judges them nearer, so they keep
# 10 % here.
set ::repair_classes {{100 10 10} {500 28 10} {inf 35 10}}
source [file join [file dirname [info script]] repair_classes.tcl]
