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
# Directory RAM k goes to row 1 + k/2, framer RAM k to row 3 + k%2, and both
# kinds to column k%2 and k/2 respectively, so that framers 0 and 1 stand over
# the west half of the channel pins and framers 2 and 3 over the east half.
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
    dict set slots $name [list [expr {1 + $k / 2}] [expr {$k % 2}]]
  } elseif {[set k [macro_index $name framer]] >= 0} {
    dict set slots $name [list [expr {3 + $k % 2}] [expr {$k / 2}]]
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
set south_strip 300.0
set gap_lower 250.0
set gap_middle 150.0
set gap_upper 140.0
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

# STAGING BANKS
# Each framer's staging bank, and the cells that drive its SRAM's port-0
# data, address and enables, are fenced below the data-in pins, which they
# write: row 3's in the gap below row 3, row 4's at the top of the south
# strip. The fences hold during global placement only (see
# release_fences.tcl). Each is sized to hold its members at 35 %, counted
# with the scan flops that replace their registers after the floorplan.
set bank_fill 0.35
set bank_height 100.0
dict for {name slot} $slots {
  lassign $slot row column
  if {$row < 3} {
    continue
  }
  set macro [$block findInst $name]
  set framer [string range $name 0 [expr {[string first .u_ring $name] - 1}]]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[string first "$framer.g_bank" [$inst getName]] == 0} {
      dict set members $inst 1
    }
  }
  if {[dict size $members] == 0} {
    utl::warn FLW 904 "no staging bank cells found under $framer"
    continue
  }
  foreach iterm [$macro getITerms] {
    if {[regexp {^(din0|addr0|csb0|web0)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          dict set members [$driver getInst] 1
        }
      }
    }
  }
  set area 0.0
  foreach inst [dict keys $members] {
    set master [$inst getMaster]
    if {[set twin [scan_twin [$master getName]]] ne ""} {
      set master $twin
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }

  set pins_x0 [$core xMax]
  set pins_x1 [$core xMin]
  foreach iterm [$macro getITerms] {
    if {[string match {din0*} [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set pins_x0 [expr {min($pins_x0, [$box xMin])}]
      set pins_x1 [expr {max($pins_x1, [$box xMax])}]
    }
  }
  set height [expr {round($bank_height * $dbu)}]
  set width [expr {round($area / $bank_fill / $height)}]
  set x0 [expr {max(($pins_x0 + $pins_x1 - $width) / 2, [$core xMin])}]
  set x1 [expr {min($x0 + $width, [$core xMax])}]
  set y1 [expr {[[$macro getBBox] yMin] - round($halo * $dbu)}]
  set y0 [expr {$y1 - $height}]

  set k [macro_index $name framer]
  set region [odb::dbRegion_create $block staging_bank_$k]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region staging_bank_$k]
  foreach inst [dict keys $members] {
    $group addInst $inst
  }
  puts [format "staging bank %d: %d cells fenced to x %.2f-%.2f y %.2f-%.2f" $k [dict size $members] \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

puts [format "north strip %.2f um, south strip %.2f um, centre channel %.2f um" \
  [expr {$core_y1 - $top(1)}] [expr {$top(4) - $macro_height - $core_y0}] \
  [expr {$column_x(1) - $column_x(0) - $macro_width}]]
