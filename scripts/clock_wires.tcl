# ROUTED LENGTH AGAINST DISTANCE
# Each long clock wire of the trees (root to repeater or spine, repeater to
# spine, and the shift clock's roots to the controllers' muxes) with its
# routed length and the Manhattan distance from its driver to its load.
read_db $::env(WIRES_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(WIRES_OUT) w]
puts $out [format "%-34s %10s %10s %7s" net routed_um distance_um ratio]
set count 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {^clk_\w+_(root|repeater)_\d+_net$} $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "FAIL $name has no routed wire"
    exit 1
  }
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $points] != 2} {
    continue
  }
  lassign $points from to
  set distance [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / double($dbu)}]
  set routed [expr {[$wire getLength] / double($dbu)}]
  if {$distance < 200.0} {
    continue
  }
  puts $out [format "%-34s %10.0f %10.0f %7.2f" $name $routed $distance [expr {$routed / $distance}]]
  incr count
}
close $out
if {$count == 0} {
  puts "FAIL no long clock wires found"
  exit 1
}
puts "clock wires: $count long wires written to $::env(WIRES_OUT)"
