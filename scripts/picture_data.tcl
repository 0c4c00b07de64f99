read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_DATA) w]

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc centre_of {object} {
  lassign [box_of $object] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# OUTLINE AND MACROS
# Coordinates are in database units throughout.
puts $out "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $out [concat macro [list [$inst getName]] [box_of $inst]]
  }
}

# CELLS
# Logic cells with the signal nets on their pins, by net id. Fill, tap and
# antenna cells carry no function and are left out.
if {$::env(PICTURE_STEP) eq "cells"} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets [$net getId]
      }
    }
    puts $out [concat cell [list [$inst getName] [$master getName]] [box_of $inst] $nets]
  }
}

# CLOCK TREE
# Every net below the controller's mux or AND-OR copies, stage by stage, as lines from the
# driver to each load. Clock gates, buffers and muxes on their data inputs
# are followed, every other load is a sink.
if {$::env(PICTURE_STEP) eq "clock"} {
  set root [$block findInst $::env(PICTURE_CLOCK_ROOT)]
  if {$root eq "NULL"} {
    error "no clock root $::env(PICTURE_CLOCK_ROOT)"
  }
  puts $out [concat root [list [$root getName]] [centre_of $root]]
  set drivers [list [$root findITerm X]]
  # An AND-OR root stands for every copy of it on the same enable.
  if {[regexp {__a22o_} [[$root getMaster] getName]]} {
    set drivers {}
    foreach iterm [[[$root findITerm A2] getNet] getITerms] {
      if {[$iterm isInputSignal] && [regexp {__a22o_} [[[$iterm getInst] getMaster] getName]]} {
        lappend drivers [[$iterm getInst] findITerm X]
      }
    }
  }
  for {set level 1} {$drivers ne ""} {incr level} {
    set next {}
    foreach driver $drivers {
      set net [$driver getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__diode_} $master]} {
          continue
        }
        set kind sink
        if {[regexp {__s?dlclkp_} $master]} {
          set kind gate
          lappend next [$inst findITerm GCLK]
        } elseif {[regexp {__(clk)?(buf|inv|dlybuf|dlygate|dlymetal)\w*_\d+$} $master]
            || ([regexp {__mux2i?_} $master] && [[$iterm getMTerm] getName] in {A0 A1})
            || ([regexp {__a22o_} $master] && [[$iterm getMTerm] getName] in {A1 B1})} {
          set kind buffer
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next $output
            }
          }
        }
        puts $out [concat edge $level $kind [centre_of $driver] [centre_of $iterm]]
      }
    }
    set drivers $next
  }
}

# GLOBAL ROUTE USAGE
# The tracks that global routing found free and the wires it put in each
# gcell, by layer, as it stored them in the database.
if {$::env(PICTURE_STEP) eq "congestion"} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "the database holds no global route"
  }
  set xs [concat [$grid getGridX] [$die xMax]]
  set ys [concat [$grid getGridY] [$die yMax]]
  set tech [ord::get_db_tech]
  foreach name {met1 met2 met3 met4} {
    set layer [$tech findLayer $name]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set capacity [$grid getCapacity $layer $i $j]
        set usage [$grid getUsage $layer $i $j]
        if {$capacity > 0 || $usage > 0} {
          puts $out [list gcell $name [lindex $xs $i] [lindex $ys $j] \
            [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]] $capacity $usage]
        }
      }
    }
  }
}

close $out
