read_db $::env(CELL_DB)
set block [ord::get_db_block]
set out [open $::env(CELL_DUMP) w]
puts $out "units [$block getDbUnitsPerMicron]"

# DESIGN AREA
# The tool's own sum, in um2, against which the parts are checked.
puts $out "design_area [format %.3f [expr {[rsz::design_area] * 1e12}]]"

# MASTERS
# Sizes stay in database units, so that the areas add up exactly.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
}
foreach master [dict keys $masters] {
  puts $out "master [$master getName] [$master getType] [$master getWidth] [$master getHeight]"
}

# INSTANCES
foreach inst [$block getInsts] {
  puts $out "inst [$inst getName] [[$inst getMaster] getName]"
}
close $out
puts "cell sources: [llength [$block getInsts]] instances of $::env(CELL_DB)"
