set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow_dir density.tcl]

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# GROUPS
set groups [dict create]
set kinds [dict create]
set area 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
    set master [$inst getMaster]
    regsub {^sky130_fd_sc_hd__} [$master getName] {} kind
    dict incr kinds $kind
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {[dict size $groups] == 0} {
  puts "FAIL no spare cells in $::env(SPARE_DB)"
  exit 1
}

proc region_title {name} {
  if {[regexp {^gap(\d)(\d)_(\w+)$} $name -> upper lower side]} {
    return "gap $upper-$lower, $side"
  }
  if {[regexp {^channel_(\w+)$} $name -> half]} {
    return "centre channel, $half"
  }
  return [string map {_ " "} $name]
}

# ROWS
# The site is the centre of the group's cells, the extent their bounding box.
set regions [floorplan_regions]
set rows {}
set total 0
foreach group [lsort [dict keys $groups]] {
  set members [dict get $groups $group]
  set x0 [[$block getCoreArea] xMax]
  set y0 [[$block getCoreArea] yMax]
  set x1 0
  set y1 0
  foreach inst $members {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set where "outside every region"
  foreach region $regions {
    lassign $region name box
    if {$x >= [lindex $box 0] && $x < [lindex $box 2] && $y >= [lindex $box 1] && $y < [lindex $box 3]} {
      set where [region_title $name]
    }
  }
  lappend rows [list "spare_g$group" $where [format "%.1f, %.1f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    [format "%.1f x %.1f" [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]] [llength $members]]
  incr total [llength $members]
}

# TABLE
set titles {group region "site x, y (um)" "extent (um)" cells}
set widths {}
foreach title $titles {
  lappend widths [string length $title]
}
foreach row $rows {
  for {set i 0} {$i < [llength $row]} {incr i} {
    lset widths $i [expr {max([lindex $widths $i], [string length [lindex $row $i]])}]
  }
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc table_line {values widths} {
  set cells {}
  foreach value $values width $widths {
    lappend cells [format "%-${width}s" $value]
  }
  return [string trimright [join $cells "  "]]
}

set counts [join [lmap kind [lsort [dict keys $kinds]] {format "%d %s" [dict get $kinds $kind] $kind}] ", "]
set block_lines [list ".. BEGIN SPARE CELLS" "" \
  "Written by ``scripts/spare_table.tcl`` (``make spare-table``) from the placed database of $::env(SPARE_RUN):" \
  "$total spare cells in [dict size $groups] groups, [format %.1f [expr {$area / $dbu / $dbu}]] um2 ($counts)." "" $rule [table_line $titles $widths] $rule]
foreach row $rows {
  lappend block_lines [table_line $row $widths]
}
lappend block_lines $rule "" ".. END SPARE CELLS"

# DOCUMENT
set file [open $::env(SPARE_DOC)]
set text [read $file]
close $file
set begin [string first ".. BEGIN SPARE CELLS" $text]
set end [string first ".. END SPARE CELLS" $text]
if {$begin < 0 || $end < $begin} {
  puts "FAIL $::env(SPARE_DOC) has no spare cell markers"
  exit 1
}
set end [expr {$end + [string length ".. END SPARE CELLS"]}]
set file [open $::env(SPARE_DOC) w]
puts -nonewline $file [string replace $text $begin [expr {$end - 1}] [join $block_lines \n]]
close $file
puts "spare table: [dict size $groups] groups, $total cells, [format %.1f [expr {$area / $dbu / $dbu}]] um2, written to $::env(SPARE_DOC)"
