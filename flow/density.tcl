# Placement regions of the floorplan, found from the SRAMs: the north strip,
# the centre channel beside rows 1-2 and beside rows 3-4, the gaps between
# rows in each column, and the south strip. Each entry is a name and a box
# {x0 y0 x1 y1} in database units.
proc floorplan_regions {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo [expr {round(10.0 * $dbu)}]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]

  set west {}
  set east {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] + [$box xMax] < 2 * $middle} {
      lappend west $entry
    } else {
      lappend east $entry
    }
  }
  if {[llength $west] != 4 || [llength $east] != 4} {
    error "regions need four SRAMs in each column, found [llength $west] and [llength $east]"
  }
  set west [lsort -integer -decreasing -index 1 $west]
  set east [lsort -integer -decreasing -index 1 $east]

  set top [expr {max([lindex $west 0 3], [lindex $east 0 3]) + $halo}]
  set bottom [expr {min([lindex $west 3 1], [lindex $east 3 1]) - $halo}]
  set channel_x0 [expr {max([lindex $west 0 2], [lindex $west 3 2]) + $halo}]
  set channel_x1 [expr {min([lindex $east 0 0], [lindex $east 3 0]) - $halo}]
  set split [expr {([lindex $west 1 1] + [lindex $west 2 3]) / 2}]

  set regions {}
  lappend regions [list north_strip [list [$core xMin] $top [$core xMax] [$core yMax]]]
  lappend regions [list channel_north [list $channel_x0 $split $channel_x1 $top]]
  lappend regions [list channel_south [list $channel_x0 $bottom $channel_x1 $split]]
  foreach column {west east} x0 [list [$core xMin] $channel_x1] x1 [list $channel_x0 [$core xMax]] {
    set rows [set $column]
    for {set r 0} {$r < 3} {incr r} {
      set upper [lindex $rows $r]
      set lower [lindex $rows [expr {$r + 1}]]
      lappend regions [list "gap[expr {$r + 1}][expr {$r + 2}]_$column" \
        [list $x0 [expr {[lindex $lower 3] + $halo}] $x1 [expr {[lindex $upper 1] - $halo}]]]
    }
  }
  lappend regions [list south_strip [list [$core xMin] [$core yMin] [$core xMax] $bottom]]
  return $regions
}

proc overlap_area {a b} {
  set w [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set h [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  if {$w <= 0 || $h <= 0} {
    return 0.0
  }
  return [expr {double($w) * $h}]
}

# Standard-cell density of each region: the area of the cells whose centre
# lies in it, taps included, over the area of the rows inside it.
proc region_densities {} {
  set block [ord::get_db_block]
  set regions [floorplan_regions]
  set result {}
  foreach region $regions {
    lassign $region name box
    set rows 0.0
    foreach row [$block getRows] {
      set r [$row getBBox]
      set rows [expr {$rows + [overlap_area $box [list [$r xMin] [$r yMin] [$r xMax] [$r yMax]]]}]
    }
    set cells 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
        continue
      }
      set b [$inst getBBox]
      set x [expr {([$b xMin] + [$b xMax]) / 2}]
      set y [expr {([$b yMin] + [$b yMax]) / 2}]
      if {$x >= [lindex $box 0] && $x < [lindex $box 2] && $y >= [lindex $box 1] && $y < [lindex $box 3]} {
        set cells [expr {$cells + double([$b dx]) * [$b dy]}]
      }
    }
    lappend result [list $name $rows $cells]
  }
  return $result
}

proc report_region_densities {file} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set out [open $file w]
  puts $out [format "%-16s %12s %12s %8s" region rows_um2 cells_um2 density]
  foreach entry [region_densities] {
    lassign $entry name rows cells
    set density [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]
    puts $out [format "%-16s %12.0f %12.0f %7.1f%%" $name [expr {$rows / $dbu / $dbu}] [expr {$cells / $dbu / $dbu}] $density]
  }
  close $out
}
