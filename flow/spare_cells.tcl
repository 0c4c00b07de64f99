source [file join [file dirname [info script]] density.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# GROUP CONTENT
# Gates at drive 2, so that a metal change can drive a few loads over a
# short distance, and the two scan flops that the scan swap gives most.
set group_cells {
  inv_2 4
  nand2_2 3
  nor2_2 3
  mux2_2 1
  sdfxtp_1 1
  sdfrtp_1 1
}
set group_size 1 ;# the tie cell
foreach {kind count} $group_cells {
  incr group_size $count
}

# GROUP COUNT
# About 1% of the synthesized netlist's 29,384 cells. The netlist here is
# already larger by the port buffers and the buffers of timing-driven
# placement, which a metal change does not call for.
set spare_cells_wanted 300
set group_count [expr {max(1, round(double($spare_cells_wanted) / $group_size))}]

# GROUPS PER REGION
# One group in every region that holds logic, the rest one at a time to
# the region with the most cell area per group.
set regions {}
foreach entry [region_densities] {
  lassign $entry name rows cells
  if {$cells > 0} {
    lappend regions [list $name $cells]
  }
}
set share {}
foreach region $regions {
  dict set share [lindex $region 0] 1
}
set assigned [llength $regions]
while {$assigned < $group_count} {
  set best ""
  set best_area 0.0
  foreach region $regions {
    lassign $region name cells
    set area_per_group [expr {$cells / ([dict get $share $name] + 1)}]
    if {$area_per_group > $best_area} {
      set best $name
      set best_area $area_per_group
    }
  }
  dict incr share $best
  incr assigned
}

# SITES
# A grid over each region, one site per group, kept 20 um inside its edges.
set boxes [dict create]
foreach region [floorplan_regions] {
  dict set boxes {*}$region
}
set margin [expr {round(20.0 * $dbu)}]
set sites {}
dict for {name groups} $share {
  lassign [dict get $boxes $name] x0 y0 x1 y1
  set x0 [expr {$x0 + $margin}]
  set y0 [expr {$y0 + $margin}]
  set x1 [expr {$x1 - $margin}]
  set y1 [expr {$y1 - $margin}]
  set width [expr {double($x1 - $x0)}]
  set height [expr {double($y1 - $y0)}]
  set columns [expr {max(1, min($groups, round(sqrt($groups * $width / $height))))}]
  set lines [expr {($groups + $columns - 1) / $columns}]
  for {set g 0} {$g < $groups} {incr g} {
    set column [expr {$g % $columns}]
    set line [expr {$g / $columns}]
    set in_line [expr {min($columns, $groups - $line * $columns)}]
    set x [expr {round($x0 + ($column + 0.5) * $width / $in_line)}]
    set y [expr {round($y1 - ($line + 0.5) * $height / $lines)}]
    lappend sites [list $name $x $y]
  }
}

# ROWS AND SITES OF THE CORE
set core [$block getCoreArea]
set row_site [[lindex [$block getRows] 0] getSite]
set row_height [$row_site getHeight]
set site_width [$row_site getWidth]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# CREATE AND CLUSTER
# Each group is packed into lines of about 18 um around its site, and the
# detailed placement that follows gives the legal positions. The tie cell
# comes first, since every input of the group hangs on its low output.
set line_width [expr {round(18.0 * $dbu)}]
set created 0
set index 0
# Groups are numbered from north to south, west to east within a line.
foreach site [lsort -integer -decreasing -index 2 [lsort -integer -index 1 $sites]] {
  lassign $site region site_x site_y
  set prefix [format spare_g%02d $index]

  set members {}
  set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  [$tie findITerm LO] connect $tie_net
  lappend members $tie
  foreach {kind count} $group_cells {
    regsub {_\d+$} $kind {} base
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$kind] ${prefix}_${base}_$n]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
    }
  }

  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set lines [expr {($width + $line_width - 1) / $line_width}]
  set left [expr {[$core xMin] + (($site_x - $line_width / 2 - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($site_y - [$core yMin]) / $row_height - $lines / 2) * $row_height}]
  set x $left
  foreach inst $members {
    set cell_width [[$inst getMaster] getWidth]
    if {$x > $left && $x + $cell_width > $left + $line_width} {
      set x $left
      incr y $row_height
    }
    if {[dict exists $row_orient $y]} {
      $inst setOrient [dict get $row_orient $y]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [expr {$cell_width + $site_width}]
  }

  # The flops are left free, because a dont_touch flop stops the clock
  # tree builder. No repair step has a reason to touch a flop whose clock
  # and inputs are tied.
  $tie_net setDoNotTouch 1
  foreach inst $members {
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }

  incr created [llength $members]
  puts [format "spare group %s: %s, %d cells at x %.1f y %.1f" $prefix $region [llength $members] \
    [expr {$site_x / double($dbu)}] [expr {$site_y / double($dbu)}]]
  incr index
}
global_connect
puts "spare cells: $created in $index groups"
