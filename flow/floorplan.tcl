source [file join [file dirname [info script]] scan_domains.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# OUTLINE
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# MACRO SLOTS
# Framer RAM k goes to row 1 + k%2 and directory RAM k to row 3 + k/2, in
# column k/2 and k%2 respectively: the framers, the datapath and the DFI
# port stand together in the north half beside the clk_core root, and only
# the channel streams and the walker's region numbers cross the die.
proc macro_index {name key} {
  set parts [split [string map {\\ {}} $name] .]
  for {set i 0} {$i < [llength $parts]} {incr i} {
    if {[string match "*$key*" [lindex $parts $i]]} {
      if {[regexp {(\d+)\]?$} [lindex $parts $i] -> index]} {
        return $index
      }
      if {$i > 0 && [regexp {\[(\d+)\]$} [lindex $parts [expr {$i - 1}]] -> index]} {
        return $index
      }
    }
  }
  return -1
}

set sram [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set slots [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram} {
    continue
  }
  set name [$inst getName]
  if {[set k [macro_index $name directory]] >= 0} {
    dict set slots $name [list [expr {3 + $k / 2}] [expr {$k % 2}]]
  } elseif {[set k [macro_index $name framer]] >= 0} {
    dict set slots $name [list [expr {1 + $k % 2}] [expr {$k / 2}]]
  } else {
    utl::error FLW 901 "SRAM $name belongs to neither the directory nor a framer"
  }
}
if {[dict size $slots] != 8} {
  utl::warn FLW 902 "found [dict size $slots] of the 8 SRAMs; the floorplan is incomplete"
}

# ROW HEIGHTS
# Row 4 starts above the south strip. Every top edge sits 0.8 um above a
# multiple of 6.9 um, the global-route grid. The strips and gaps follow the
# wires that run along them (the specification, Floorplan), and the north
# strip takes what is left.
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]
set halo 10.0
set south_strip 220.0
set gap_lower 130.0
set gap_middle 170.0
set gap_upper 300.0
set grid_pitch 6.9
set grid_offset 0.8

proc snap_top {y pitch offset} {
  return [expr {$pitch * round(($y - $offset) / $pitch) + $offset}]
}
proc snap_step {d pitch} {
  return [expr {$pitch * round($d / $pitch)}]
}

set top(4) [snap_top [expr {$core_y0 + $south_strip + $macro_height}] $grid_pitch $grid_offset]
set top(3) [expr {$top(4) + [snap_step [expr {$macro_height + $gap_lower}] $grid_pitch]}]
set top(2) [expr {$top(3) + [snap_step [expr {$macro_height + $gap_middle}] $grid_pitch]}]
set top(1) [expr {$top(2) + [snap_step [expr {$macro_height + $gap_upper}] $grid_pitch]}]
if {$top(1) + $halo > $core_y1} {
  utl::error FLW 903 "row 1 reaches [format %.2f $top(1)] um, above the core"
}

# MACRO PLACEMENT
# West column mirrored (MY), east column as drawn (R0): the port-0 side pins
# of both face the centre channel, port 1's side pins face the corridors.
set column_x(0) $core_x0
set column_x(1) [expr {$core_x1 - $macro_width}]
set column_orient(0) MY
set column_orient(1) R0

dict for {name slot} $slots {
  lassign $slot row column
  set x $column_x($column)
  set y [expr {$top($row) - $macro_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $column_orient($column) -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "macro %-40s row %d %s  x %.3f y %.3f" $name $row $column_orient($column) $x $y]
}

# HALOS
# Cells keep 10 um from every macro. Rows are cut to the same halo in the
# tap cell step; these blockages hold the placer off the strip too.
foreach name [dict keys $slots] {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {max([$box xMin] - round($halo * $dbu), [$core xMin])}]
  set y0 [expr {max([$box yMin] - round($halo * $dbu), [$core yMin])}]
  set x1 [expr {min([$box xMax] + round($halo * $dbu), [$core xMax])}]
  set y1 [expr {min([$box yMax] + round($halo * $dbu), [$core yMax])}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

puts [format "north strip %.2f um, south strip %.2f um, centre channel %.2f um" \
  [expr {$core_y1 - $top(1)}] [expr {$top(4) - $macro_height - $core_y0}] \
  [expr {$column_x(1) - $column_x(0) - $macro_width}]]
