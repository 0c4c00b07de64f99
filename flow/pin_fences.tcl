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
set band_height 0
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
  set band_height [expr {max($band_height, $height)}]
}

# UNIT REGIONS
# The registers of each unit are held to their half of the die during
# global placement, and the logic between them follows its wires. Left
# free, the placer pulled the framers, the channel ports and most of the
# control into the south half, between the framer macros of release 1.1,
# and the channel ports spread over the whole height between their framer
# and their pins. Each channel port is split by clock: the clk_core half
# (the outbound FIFO's storage) with the framers, the clk_nand half in the
# south strip.
source [file join [file dirname [info script]] clock_sinks.tcl]
proc domain_registers {mux} {
  set net [[[[ord::get_db_block] findInst $mux] findITerm X] getNet]
  set found [dict create]
  foreach iterm [clock_sinks $net] {
    dict set found [$iterm getInst] 1
  }
  return $found
}
set core_registers [domain_registers u_core_clock.u_clock_select.u_cell]
set nand_registers [domain_registers u_nand_clock.u_clock_select.u_cell]

set framer_bottom [$core yMax]
set framer_top [$core yMin]
set directory_top [$core yMin]
set directory_bottom [$core yMax]
set channel_x0 [$core xMin]
set channel_x1 [$core xMax]
set sram [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram} {
    continue
  }
  set box [$inst getBBox]
  if {[string match *framer* [$inst getName]]} {
    set framer_bottom [expr {min($framer_bottom, [$box yMin])}]
    set framer_top [expr {max($framer_top, [$box yMax])}]
  } else {
    set directory_top [expr {max($directory_top, [$box yMax])}]
    set directory_bottom [expr {min($directory_bottom, [$box yMin])}]
  }
  if {[$box xMin] == [$core xMin]} {
    set channel_x0 [expr {max($channel_x0, [$box xMax])}]
  } else {
    set channel_x1 [expr {min($channel_x1, [$box xMin])}]
  }
}
set halo [expr {round(10.0 * $dbu)}]
set middle_gap [expr {($framer_bottom + $directory_top) / 2}]

# DIRECTORY READ REGISTERS
# The registers behind each directory macro's port-1 data sit in the gap
# above it, at the channel end of its data pins, where the run of the
# clk_core tree that feeds the macro's clock pins passes.
set read_fill 0.35
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram || [string match *framer* [$inst getName]]} {
    continue
  }
  set members [dict create]
  set pins_x {}
  foreach iterm [$inst getITerms] {
    if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    lappend pins_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] findMTerm CLK] ne "NULL"} {
        dict set members [$load getInst] 1
      }
    }
  }
  if {[dict size $members] == 0} {
    utl::error FLW 907 "no read registers behind [$inst getName]"
  }
  set box [$inst getBBox]
  set height [expr {round(30.0 * $dbu)}]
  set width [expr {round([cell_area [dict keys $members]] / $read_fill / $height)}]
  set pins_x [lsort -integer $pins_x]
  if {[$box xMin] == [$core xMin]} {
    set x1 [lindex $pins_x end]
    set x0 [expr {$x1 - $width}]
  } else {
    set x0 [lindex $pins_x 0]
    set x1 [expr {$x0 + $width}]
  }
  set y0 [expr {[$box yMax] + $halo}]
  fence read_registers_[string map {. _} [$inst getName]] [dict keys $members] [list $x0 $y0 $x1 [expr {$y0 + $height}]]
}

proc unit_cells {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] eq "NULL" && [[$inst getMaster] getType] eq "CORE" && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

# UNIT OF EVERY CELL
# Synthesis keeps the unit's name only on registers, clock gates and
# macros. Other cells join the unit that most of their neighbours on small
# nets belong to, over a few passes outwards from the named ones, where the
# loads of a cell's output count twice. A region
# keeps every cell that does not belong to it outside, so with the
# registers alone fenced, their logic piled up along the region's edges
# and global routing overflowed there.
proc label_cells {patterns} {
  set block [ord::get_db_block]
  set labels [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach {label pattern} $patterns {
      if {[regexp $pattern $name]} {
        dict set labels $inst $label
        break
      }
    }
  }
  for {set pass 0} {$pass < 8} {incr pass} {
    set added [dict create]
    foreach inst [$block getInsts] {
      if {[dict exists $labels $inst] || [$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
          continue
        }
        set weight [expr {[$iterm isOutputSignal] ? 2 : 1}]
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [dict exists $labels $neighbour]} {
            dict incr votes [dict get $labels $neighbour] $weight
          }
        }
      }
      # A gate whose nets are all large, such as the one between
      # ch_tx_ready and the beat registers' clock gates, follows the drivers
      # of its inputs. Left unlabelled it was kept out of every region and
      # landed 1.2 mm from its channel. Buffers of large nets stay free.
      if {[dict size $votes] == 0 && ![is_buffer $inst]} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
          }
          foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [dict exists $labels [$other getInst]]} {
              dict incr votes [dict get $labels [$other getInst]]
            }
          }
        }
      }
      set best ""
      dict for {label count} $votes {
        if {$best eq "" || $count > [dict get $votes $best]} {
          set best $label
        }
      }
      if {$best ne ""} {
        dict set added $inst $best
      }
    }
    if {[dict size $added] == 0} {
      break
    }
    set labels [dict merge $labels $added]
  }
  return $labels
}

# NORTH HALF
# The framers, the clk_core halves of the channel ports, the datapath, the
# vault control, the budget, the sequencer and the register file share one
# region: the centre channel from the bottom of row 2 up, and the north
# strip.
# Left free, the placer put this mass in the channel between rows 2 and 4,
# drawn by the channel ports' clk_nand halves; with a box for each unit
# (the framers in the channel beside their macros, the control in the
# north strip) global routing overflowed at the boxes' edges and did not
# converge.
set channels 0
foreach bterm [$block getBTerms] {
  if {[string match ch_tx_valid* [$bterm getName]]} {
    incr channels
  }
}
set patterns {
  north {^(u_datapath|u_sequencer|u_vault|u_budget|u_ctl_regs|g_channel\[\d+\]\.u_framer)\.}
  south {^(u_tracker|u_walker)\.}
}
for {set k 0} {$k < $channels} {incr k} {
  lappend patterns outbound_$k "^g_channel\\\[$k\\\]\\.u_channel\\.(u_tx_fifo\\.|tx_read_|tx_credits)"
  lappend patterns channel_$k "^g_channel\\\[$k\\\]\\.u_channel\\."
}
set labels [label_cells $patterns]

# A channel port is split by clock: its registers by their clock, into
# the north half and the channel's own box in the south strip, and the
# outbound FIFO with its read register into the storage on clk_core and
# the read stage on clk_nand. A FIFO's read mux, any cell with a storage
# word in its fan-in, stays with the storage, so that one word crosses
# between the halves and not all of them: with the inbound muxes beside
# the framers the crossing missed its bound by 2.2 ns. Every other cell
# goes with most of the registers that its output reaches, and one that
# reaches none with most of its neighbours; a tie goes to its own part of
# the port, clk_core first. With votes of neighbours alone the gates ahead
# of ch_rx_ready went north and a gate of each outbound read mux to the
# strip, each with 1 to 1.5 mm of wire on a clk_nand path.
proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" || [[$inst getMaster] getType] ne "CORE"}]
}

# The side of a storage word in the fan-in of a cell, or "".
proc storage_side {inst labels} {
  set seen [dict create $inst 1]
  set cells [list $inst]
  for {set depth 0} {$depth < 6 && $cells ne ""} {incr depth} {
    set next {}
    foreach cell $cells {
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
          continue
        }
        foreach source [[$iterm getNet] getITerms] {
          set other [$source getInst]
          if {![$source isOutputSignal] || [dict exists $seen $other]} {
            continue
          }
          dict set seen $other 1
          if {[is_register $other]} {
            if {[regexp {\.u_(tx|rx)_fifo\.g_word\[} [string map {\\ {}} [$other getName]]] && [dict exists $labels $other]} {
              return [dict get $labels $other]
            }
          } else {
            lappend next $other
          }
        }
      }
    }
    set cells $next
  }
  return ""
}

# Counts of each side among the registers that a cell's output reaches.
proc reached_sides {inst labels sides} {
  set counts [dict create]
  set seen [dict create $inst 1]
  set cells [list $inst]
  for {set depth 0} {$depth < 8 && $cells ne ""} {incr depth} {
    set next {}
    foreach cell $cells {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set other [$load getInst]
          if {[$load isOutputSignal] || [dict exists $seen $other]} {
            continue
          }
          dict set seen $other 1
          if {[regexp {__s?dlclkp_} [[$other getMaster] getName]]} {
            # A clock gate counts as the registers that it clocks.
            foreach clocked [[[$other findITerm GCLK] getNet] getITerms] {
              set register [$clocked getInst]
              set side [expr {[dict exists $labels $register] ? [dict get $labels $register] : ""}]
              if {![$clocked isOutputSignal] && $side in $sides} {
                dict incr counts $side
              }
            }
          } elseif {[is_register $other]} {
            set side [expr {[dict exists $labels $other] ? [dict get $labels $other] : ""}]
            if {$side in $sides} {
              dict incr counts $side
            }
          } else {
            lappend next $other
          }
        }
      }
    }
    set cells $next
  }
  return $counts
}

proc split_channel {labels k core_registers nand_registers} {
  set parts [dict create channel_$k [list north strip_$k] outbound_$k {storage read_stage}]
  set sides [concat {*}[dict values $parts]]
  dict for {inst current} $labels {
    if {![dict exists $parts $current]} {
      continue
    }
    lassign [dict get $parts $current] core_side nand_side
    if {[dict exists $core_registers $inst]} {
      dict set labels $inst $core_side
    } elseif {[dict exists $nand_registers $inst]} {
      dict set labels $inst $nand_side
    }
  }
  set decided [dict create]
  dict for {inst current} $labels {
    if {![dict exists $parts $current]} {
      continue
    }
    set side [storage_side $inst $labels]
    if {$side in $sides} {
      dict set decided $inst $side
      continue
    }
    set votes [dict create]
    foreach side [concat [dict get $parts $current] $sides] {
      dict set votes $side 0
    }
    set reached [reached_sides $inst $labels $sides]
    if {[dict size $reached] > 0} {
      set votes [dict merge $votes $reached]
    } else {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 24} {
          continue
        }
        foreach other [$net getITerms] {
          set side [expr {[dict exists $labels [$other getInst]] ? [dict get $labels [$other getInst]] : ""}]
          if {$side in $sides} {
            dict incr votes $side
          }
        }
      }
    }
    set best ""
    dict for {side count} $votes {
      if {$best eq "" || $count > [dict get $votes $best]} {
        set best $side
      }
    }
    dict set decided $inst $best
  }
  return [dict merge $labels $decided]
}
set north {}
set south {}
set storage {}
set read_stage {}
for {set k 0} {$k < $channels} {incr k} {
  set labels [split_channel $labels $k $core_registers $nand_registers]
  set strip_$k {}
}
dict for {inst label} $labels {
  lappend $label $inst
}

# OUTBOUND STORAGE AND READ STAGE
# The read stage hangs on a trunk of the clk_nand tree up the centre
# channel, which meets the tree's insertion limit only within 1.5 mm of
# route from the clk_nand pin. Its box stands at the bottom of the gap
# between rows 2 and 3, centred on the pin, as wide as keeps its far
# corners 50 um inside that reach. The storage, written from the framers
# and read through the read stage's mux, takes a band across the channel
# at the south end of the north half, just above the gap: the gap also
# holds the tracker and the walker, and all three would fill it past the
# density limit.
set outbound_fill 0.5
set read_reach [expr {round(1450.0 * $dbu)}]
set nand_pin [[$block findBTerm clk_nand] getBBox]
set nand_x [expr {([$nand_pin xMin] + [$nand_pin xMax]) / 2}]
set nand_y [expr {([$nand_pin yMin] + [$nand_pin yMax]) / 2}]
set read_bottom [expr {$directory_top + $halo}]
set read_area [expr {[cell_area $read_stage] / $outbound_fill}]
set reach_left [expr {double($read_reach - ($read_bottom - $nand_y))}]
if {$reach_left * $reach_left < 2.0 * $read_area} {
  utl::error FLW 908 "the read stages need [format %.0f [expr {$read_area / $dbu / $dbu}]] um2 within 1.5 mm of clk_nand, beyond the gap's reach"
}
set read_width [expr {min(round($reach_left + sqrt($reach_left * $reach_left - 2.0 * $read_area)), $channel_x1 - $channel_x0 - 2 * $halo)}]
set read_height [expr {round($read_area / $read_width)}]
set read_box [list [expr {$nand_x - $read_width / 2}] $read_bottom [expr {$nand_x + $read_width / 2}] \
  [expr {$read_bottom + $read_height}]]
fence tx_read_stages $read_stage $read_box

set storage_bottom [expr {$framer_bottom - $halo}]
set storage_width [expr {$channel_x1 - $channel_x0 - 2 * $halo}]
set storage_top [expr {$storage_bottom + round([cell_area $storage] / $outbound_fill / $storage_width)}]
fence tx_storage $storage [list [expr {$channel_x0 + $halo}] $storage_bottom [expr {$channel_x1 - $halo}] $storage_top]
set strip_bottom [expr {$framer_top + $halo}]
# A region keeps out every cell that is not its own, the port buffers and
# the DFI read delays too, which placement adds later: with the north strip
# fenced to its edge, the input buffers of DFI read data went 700 um from
# their pins and put 10 ns of wire on those paths. A band of 40 um along
# each pin edge stays free.
set edge_margin [expr {round(40.0 * $dbu)}]
set region [odb::dbRegion_create $block north_units]
odb::dbBox_create $region [expr {$channel_x0 + $halo}] $storage_top [expr {$channel_x1 - $halo}] $strip_bottom
odb::dbBox_create $region [expr {[$core xMin] + $edge_margin}] $strip_bottom [expr {[$core xMax] - $edge_margin}] \
  [expr {[$core yMax] - $band_height - $edge_margin}]
set group [odb::dbGroup_create $region north_units]
foreach inst $north {
  $group addInst $inst
}
puts "north_units: [llength $north] cells fenced to the channel above row 3 and the north strip"

# SOUTH HALF
# The tracker and the walker take the channel between rows 2 and 3 around
# the read stages, the nearest place to the root beside their macros
# (beside the upper half of row 3 their registers came 0.25 ns later); the
# clk_nand halves of the channel ports take the south strip.
lassign $read_box read_x0 read_y0 read_x1 read_y1
set region [odb::dbRegion_create $block tracker_walker]
odb::dbBox_create $region [expr {$channel_x0 + $halo}] $read_y0 $read_x0 $read_y1
odb::dbBox_create $region $read_x1 $read_y0 [expr {$channel_x1 - $halo}] $read_y1
odb::dbBox_create $region [expr {$channel_x0 + $halo}] $read_y1 [expr {$channel_x1 - $halo}] [expr {$framer_bottom - $halo}]
set group [odb::dbGroup_create $region tracker_walker]
foreach inst $south {
  $group addInst $inst
}
puts "tracker_walker: [llength $south] cells fenced to the channel between rows 2 and 3 around the read stages"

# Each channel's nand half, its output buffer and beat registers among
# them, stands over its own stretch of stream pins. In one box for all
# channels the placer spread a channel's registers up to 800 um from its
# pins, towards the clk_nand root and the others' logic.
for {set k 0} {$k < $channels} {incr k} {
  set xs {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^ch_(tx|rx)_(data|valid|last|ready)\[(\d+)\]$} [$bterm getName] -> direction port bit]
        && ($port eq "data" ? $bit / 16 : $bit) == $k} {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set x0 [expr {max([tcl::mathfunc::min {*}$xs] - round(5.0 * $dbu), [$core xMin] + $edge_margin)}]
  set x1 [expr {min([tcl::mathfunc::max {*}$xs] + round(5.0 * $dbu), [$core xMax] - $edge_margin)}]
  fence nand_half_$k [set strip_$k] [list $x0 [expr {[$core yMin] + $edge_margin}] $x1 [expr {$directory_bottom - $halo}]]
}
