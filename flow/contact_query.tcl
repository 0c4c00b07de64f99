# DECK RULES
# Outside the memory core the kit's KLayout deck wants every merged mcon
# shape to be a rectangle (ct.1) with no edge over 0.17 um (ct.1_b), and
# 0.19 um between shapes (ct.2). Router contacts and cell contacts are both
# 0.17 um squares, so a router contact that overlaps or touches a cell's
# contact breaks ct.1 or ct.1_b unless the two coincide.
set ::contact_length_um 0.17
set ::contact_space_um 0.19
set ::contact_script [file join [file dirname [file normalize [info script]]] cell_contacts.py]

# CELL CONTACTS
# Each standard-cell master's own contacts, in its frame (database units),
# read from the cell GDS at run time, since the LEF lacks some of them.
# Macros are left out, and contact_faults checks that no router contact
# comes near one.
proc cell_contact_table {block gds folder} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  file mkdir $folder
  set masters [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      dict set masters [$master getName] $master
    }
  }
  set names [open $folder/cell_masters.txt w]
  puts $names [join [lsort [dict keys $masters]] \n]
  close $names

  set table_file $folder/cell_contacts.txt
  file delete -force $table_file
  if {[catch {exec $::env(CONTACT_PYTHON) $::contact_script $gds $folder/cell_masters.txt $table_file 2>@1} message]} {
    utl::error FLW 964 $message
  }
  puts $message

  set table [dict create]
  set gds_only {}
  set table_channel [open $table_file]
  foreach line [split [read $table_channel] \n] {
    if {$line eq ""} {
      continue
    }
    set values [lassign $line name left right count]
    set master [dict get $masters $name]
    # The frame in the GDS must be the LEF's, or every box lands wrong.
    if {$left != 0 || round($right * $dbu / 1000.0) != [$master getWidth] || [$master getOrigin] ne {0 0}} {
      utl::error FLW 965 "$name: met1 spans $left to $right nm in the GDS against a LEF width of [$master getWidth] and origin [$master getOrigin]"
    }
    set boxes {}
    foreach {x0 y0 x1 y1} $values {
      lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu / 1000.0)}}]
    }
    if {[llength $boxes] != $count} {
      utl::error FLW 965 "$name: $count contacts listed, [llength $boxes] read"
    }
    # Every contact that the LEF lists, on a pin or as an obstruction, must
    # lie on one of the GDS's. Those that it lacks are the router's blind
    # spots.
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend shapes {*}[$mpin getGeometry]
      }
    }
    set listed {}
    foreach shape $shapes {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[[$shape getTechLayer] getName] ne "mcon"} {
        continue
      }
      if {$box ni $boxes} {
        utl::error FLW 965 "$name: the LEF contact at $box is not in the GDS"
      }
      lappend listed $box
    }
    set unlisted [llength [lmap box $boxes {expr {$box in $listed ? [continue] : $box}}]]
    if {$unlisted > 0} {
      lappend gds_only "[string map {sky130_fd_sc_hd__ {}} $name] $unlisted"
    }
    dict set table $name $boxes
  }
  close $table_channel
  if {[dict size $table] != [dict size $masters]} {
    utl::error FLW 964 "[dict size $masters] masters placed, [dict size $table] read from $gds"
  }
  puts "cell contacts in the GDS alone, by master: [join $gds_only {, }]"
  return $table
}

# ROUTER CONTACTS
# The mcon cut of every via in the routed wire of every net that is not a
# supply, as {x0 y0 x1 y1 net via}.
proc router_contacts {block} {
  set contact_layer [[ord::get_db_tech] findLayer mcon]
  set via_cuts [dict create]
  set contacts {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {![dict exists $via_cuts $via]} {
        set cuts {}
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $contact_layer} {
            lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        dict set via_cuts $via $cuts
      }
      lassign [$shape getViaXY] x y
      foreach cut [dict get $via_cuts $via] {
        lassign $cut x0 y0 x1 y1
        lappend contacts [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] \
          [$net getName] [$via getName]]
      }
    }
  }
  return $contacts
}

# A box of the master's frame placed by the instance.
proc placed_box {box orient x y width height} {
  lassign $box x0 y0 x1 y1
  switch $orient {
    R0   {return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]}
    MX   {return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]]}
    MY   {return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]]}
    R180 {return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]]}
  }
  utl::error FLW 966 "contact query: no placement rule for orientation $orient"
}

# The pin whose LEF shapes hold a contact of the master's frame.
proc contact_pin {master box} {
  lassign $box x0 y0 x1 y1
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] in {li1 mcon met1}
            && [$shape xMin] <= $x0 && [$shape yMin] <= $y0 && [$shape xMax] >= $x1 && [$shape yMax] >= $y1} {
          return [$mterm getName]
        }
      }
    }
  }
  return "none"
}

# FAULTS
# Every pair of a router contact and a cell contact that the deck's rules
# refuse, as a dict each. The router contacts are binned by their lower
# left corner, and each cell looks in the bins round its outline.
proc contact_faults {block table} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set length [expr {round($::contact_length_um * $dbu)}]
  set space [expr {round($::contact_space_um * $dbu)}]
  set bin [expr {10 * $dbu}]

  set bins [dict create]
  set contacts [router_contacts $block]
  foreach contact $contacts {
    dict lappend bins "[expr {[lindex $contact 0] / $bin}] [expr {[lindex $contact 1] / $bin}]" $contact
  }

  set faults {}
  set coincident 0
  set macro_contacts 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set bbox [$inst getBBox]
    set left [expr {[$bbox xMin] - $space - $length}]
    set bottom [expr {[$bbox yMin] - $space - $length}]
    set right [expr {[$bbox xMax] + $space}]
    set top [expr {[$bbox yMax] + $space}]
    set near {}
    for {set column [expr {$left / $bin}]} {$column <= $right / $bin} {incr column} {
      for {set row [expr {$bottom / $bin}]} {$row <= $top / $bin} {incr row} {
        if {![dict exists $bins "$column $row"]} {
          continue
        }
        foreach contact [dict get $bins "$column $row"] {
          lassign $contact x0 y0
          if {$x0 > $left && $x0 < $right && $y0 > $bottom && $y0 < $top} {
            lappend near $contact
          }
        }
      }
    }
    if {$near eq ""} {
      continue
    }
    if {[$master isBlock]} {
      incr macro_contacts [llength $near]
      continue
    }

    set orient [$inst getOrient]
    set frame_boxes [dict get $table [$master getName]]
    set cell_boxes [lmap box $frame_boxes {
      placed_box $box $orient [$bbox xMin] [$bbox yMin] [$master getWidth] [$master getHeight]
    }]
    foreach contact $near {
      set router_box [lrange $contact 0 3]
      lassign $router_box rx0 ry0 rx1 ry1
      foreach cell_box $cell_boxes frame_box $frame_boxes {
        lassign $cell_box cx0 cy0 cx1 cy1
        set gap_x [expr {max($cx0 - $rx1, $rx0 - $cx1)}]
        set gap_y [expr {max($cy0 - $ry1, $ry0 - $cy1)}]
        if {$gap_x >= $space || $gap_y >= $space} {
          continue
        }
        if {$gap_x > 0 || $gap_y > 0} {
          set distance [expr {hypot(max($gap_x, 0), max($gap_y, 0))}]
          if {$distance >= $space} {
            continue
          }
          set rule ct.2
          set detail [format "stand %.3f um apart" [expr {$distance / $dbu}]]
        } elseif {$router_box eq $cell_box} {
          incr coincident
          continue
        } else {
          set verb [expr {$gap_x == 0 || $gap_y == 0 ? "touch" : "overlap"}]
          if {($rx0 == $cx0 && $rx1 == $cx1) || ($ry0 == $cy0 && $ry1 == $cy1)} {
            set rule ct.1_b
            set detail [format "%s, merged %.3f by %.3f um" $verb \
              [expr {(max($rx1, $cx1) - min($rx0, $cx0)) / double($dbu)}] \
              [expr {(max($ry1, $cy1) - min($ry0, $cy0)) / double($dbu)}]]
          } else {
            set rule ct.1
            set detail "$verb, merged into a shape that is not a rectangle"
          }
          if {$verb eq "overlap"} {
            append detail [format " (overlap %.3f by %.3f um)" [expr {-$gap_x / double($dbu)}] [expr {-$gap_y / double($dbu)}]]
          }
        }
        lappend faults [dict create inst [$inst getName] master [$master getName] orient $orient \
          pin [contact_pin $master $frame_box] net [lindex $contact 4] via [lindex $contact 5] \
          rule $rule detail $detail router $router_box cell $cell_box]
      }
    }
  }
  if {$macro_contacts > 0} {
    utl::error FLW 967 "$macro_contacts router contacts lie over or beside a macro, whose own contacts are not read"
  }
  puts [format "contacts: %d router contacts, %d of them exactly on a cell contact, %d breaking a rule" \
    [llength $contacts] $coincident [llength $faults]]
  return $faults
}

proc contact_microns {box} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [join [lmap value $box {format %.3f [expr {$value / double($dbu)}]}]]
}

proc contact_fault_line {fault} {
  dict with fault {
    return "contact fault $rule: $inst ($master $orient) pin $pin, net $net: router contact $via at\
[contact_microns $router] and the cell's contact at [contact_microns $cell] $detail"
  }
}
