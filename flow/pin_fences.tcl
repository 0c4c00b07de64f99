set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Fences the instances given into a box {x0 y0 x1 y1} (database units) for
# global placement.
proc fence {name members box} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  lassign $box x0 y0 x1 y1
  puts [format "%s: %d cells fenced to x %.2f-%.2f y %.2f-%.2f" $name [llength $members] \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

proc is_buffer {inst} {
  return [regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]
}

# CLOCK ROOTS
# Each clock controller and the clk_ctl mux are fenced at their own clock
# pin. Left free, the placer pulls them towards the test pins on the east
# edge, and the clk_nand root then lands 2 mm from its pin and from every
# one of its sinks.
set root_fill 0.4
set root_width [expr {round(40.0 * $dbu)}]
foreach {prefix port} {u_core_clock. clk_core u_nand_clock. clk_nand u_ctl_clock. clk_ctl} {
  set members {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend members $inst
    }
  }
  if {$members eq ""} {
    utl::error FLW 905 "no cells of the clock root [string trimright $prefix .]"
  }
  set pin [[$block findBTerm $port] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set height [expr {max(round([cell_area $members] / $root_fill / $root_width), round(3 * 2.72 * $dbu))}]
  if {[$pin xMin] <= [$core xMin]} {
    set x0 [$core xMin]
    set y1 [expr {min($pin_y + $height / 2, [$core yMax])}]
  } else {
    set x0 [expr {max($pin_x - $root_width / 2, [$core xMin])}]
    set y1 [expr {$pin_y > ([$core yMin] + [$core yMax]) / 2 ? [$core yMax] : [$core yMin] + $height}]
  }
  set root_box($port) [list $x0 [expr {$y1 - $height}] [expr {$x0 + $root_width}] $y1]
  fence clock_root_[string trimright $prefix .] $members $root_box($port)
}

# DFI PORT REGISTERS
# The registers behind the DFI outputs and ahead of the DFI inputs are
# fenced in a band along the north edge over their pins. The output budget
# leaves about 0.35 ns from the register to the pin, and timing-driven
# placement otherwise drags the write data registers towards the framers.
set band_fill 0.5
set port_registers {out {} in {}}
set port_span {out {} in {}}
foreach bterm [$block getBTerms] {
  if {![string match dfi_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "out" : "in"}]
  set box [$bterm getBBox]
  dict lappend port_span $direction [expr {([$box xMin] + [$box xMax]) / 2}]

  # Through buffers and inverters to the registers.
  set nets [list $net]
  for {set depth 0} {$depth < 4 && $nets ne ""} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$direction eq "out" && ![$iterm isOutputSignal] || $direction eq "in" && [$iterm isOutputSignal]} {
          continue
        }
        if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
          dict lappend port_registers $direction $inst
        } elseif {[is_buffer $inst]} {
          foreach other [$inst getITerms] {
            if {$other ne $iterm && [$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
}
foreach direction {out in} {
  set members [lsort -unique [dict get $port_registers $direction]]
  set xs [lsort -integer [dict get $port_span $direction]]
  if {$members eq "" || $xs eq ""} {
    utl::error FLW 906 "no DFI [expr {$direction eq "out" ? "output" : "input"}] registers found"
  }
  # The bands stop short of the clk_core root between them.
  set x0 [expr {max([lindex $xs 0] - round(10 * $dbu), [$core xMin])}]
  set x1 [expr {min([lindex $xs end] + round(10 * $dbu), [$core xMax])}]
  if {$direction eq "out"} {
    set x1 [expr {min($x1, [lindex $root_box(clk_core) 0])}]
  } else {
    set x0 [expr {max($x0, [lindex $root_box(clk_core) 2])}]
  }
  set height [expr {max(round([cell_area $members] / $band_fill / ($x1 - $x0)), round(3 * 2.72 * $dbu))}]
  fence dfi_${direction}_registers $members [list $x0 [expr {[$core yMax] - $height}] $x1 [$core yMax]]
}
